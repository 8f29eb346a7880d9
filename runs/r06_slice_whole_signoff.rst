Whole sign-off of the slice after closure
=========================================

The slice was signed off as a whole on the layout of record r04, rebuilt from commit 6c7953d (the
rebuild gave a byte-identical DEF), with ``signoff run signoff/fe_slice.toml``. It ended in SIGNOFF
FAIL with 27 checks passed and two failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.023 ns (func and mbist at slow)
   * - hold slack, worst
     - +0.006 ns (fast)
   * - clock latency and skew at slow
     - 2.85 ns, 0.53 ns
   * - power at the workload
     - 29.8 mW
   * - static IR drop
     - 0.10 % (limit 1.5 %)
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - lines and branches covered
     - 100 %, 100 %
   * - flush cycles and stalls, random and hot
     - 945 and 0, 1,180 and 0
   * - latency, MBIST cycles
     - 10, 5,126

The mutant check caught 24 of the 30 mutants drawn over all modules (26 needed) and 17 of the 20 in
control logic. The survivors are listed in signoff/pending and given to the bench as new tests. The
record check failed because runs/signoff.csv had no row for the slice yet; a run with ``--record``
writes it. The bench, gate simulation from three random starts and from all ones, equivalence with
the synthesized netlist and with the RTL, crossings and every timing check passed.
