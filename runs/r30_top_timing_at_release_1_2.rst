The top's setup at the routed stage against sign-off, release 1.2
=================================================================

Release 1.2 (commit 199068f, a reorder window of 32 entries and the two-level crossbar) was built and
signed off from a clean clone, and sign-off passed at both levels::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

The top's routed stage reads +0.006 ns of setup and +0.063 ns of hold, and sign-off reads +0.017 ns
of setup (func and mbist, slow) and +0.070 ns of hold (fast). Record r26 had left each of the
top's 20 worst sign-off setup paths 0.018 to 0.089 ns worse at the routed stage than at sign-off and
put the rest down to the extraction of the clock trunk and of coupling. The same comparison was made
on the release's layout.

The 20 worst setup endpoints were taken from sign-off's timing of func at the slow corner (its list of
paths, one to an endpoint, in order of slack). Each path, from the same startpoint to the same endpoint,
was then timed in two settings. The flow's setting is the routed database with the views and
constraints that ``flow/load.tcl`` reads and the routed stage's slow and fast SPEF, with the constraints
read again behind the parasitics, as ``flow/route.tcl`` reads them for its report. Sign-off's setting is
OpenROAD on sign-off's own database of the final DEF and its own SPEF, with the functional SDC sourced
from the clone's root, propagated clocks and on-chip variation. The flow's setting gives the routed
report's worst setup (+0.006 ns, on the same path), and sign-off's setting gives sign-off's slack of
each of the 20 endpoints to 0.0001 ns.

In mbist, 19 of these endpoints have the same slacks. The memory test start into slice 3 (``mbist_en``
to ``u_slice3/mbist_en``), which func holds at 0, comes 14th there with +0.144 ns, so
``u_slice0/xrsp_tag[16]`` falls to 21st. The routed stage frees ``mbist_en`` and reads that path at
+0.106 ns.

Result
------

Slack of the 20 worst setup paths of sign-off (func, slow) at the routed stage and at sign-off, and
the routed stage's figure minus sign-off's (ns; the registers' cell suffixes are left out):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Routed stage
     - Sign-off
     - Difference
   * - ``u_slice3/xrsp_tag[2]``
     - ``u_crossbar.g_answer[0].answer[7]``
     - +0.006
     - +0.017
     - -0.011
   * - ``u_slice3/xrsp_hit[1]``
     - ``u_crossbar.g_answer[1].answer[4]``
     - +0.051
     - +0.062
     - -0.011
   * - ``u_slice3/xrsp_hit[0]``
     - ``u_crossbar.g_answer[0].answer[4]``
     - +0.013
     - +0.063
     - -0.050
   * - ``u_slice2/xrsp_tag[2]``
     - ``u_crossbar.g_answer[0].answer[7]``
     - +0.058
     - +0.072
     - -0.014
   * - ``u_slice0/xrsp_tag[10]``
     - ``u_crossbar.g_answer[2].answer[5]``
     - +0.057
     - +0.075
     - -0.018
   * - ``u_slice3/xrsp_kind[1]``
     - ``u_crossbar.g_answer[1].answer[10]``
     - +0.080
     - +0.079
     - +0.001
   * - ``u_slice2/xrsp_hit[1]``
     - ``u_crossbar.g_answer[1].answer[4]``
     - +0.065
     - +0.084
     - -0.018
   * - ``u_slice1/xrsp_tag[10]``
     - ``u_crossbar.g_answer[2].answer[5]``
     - +0.083
     - +0.104
     - -0.021
   * - ``u_slice2/xrsp_kind[1]``
     - ``u_crossbar.g_answer[1].answer[10]``
     - +0.099
     - +0.109
     - -0.010
   * - ``u_slice3/vrsp_record[16]``
     - ``u_vlan.g_memory[1].answer_record[3]``
     - +0.081
     - +0.119
     - -0.038
   * - ``u_slice3/xrsp_tag[4]``
     - ``u_crossbar.g_answer[0].answer[9]``
     - +0.107
     - +0.123
     - -0.016
   * - ``u_slice2/xrsp_hit[0]``
     - ``u_crossbar.g_answer[0].answer[4]``
     - +0.080
     - +0.133
     - -0.053
   * - ``u_slice0/vrsp_record[30]``
     - ``u_vlan.g_memory[2].answer_record[4]``
     - +0.101
     - +0.138
     - -0.037
   * - ``u_slice3/xrsp_tag[9]``
     - ``u_crossbar.g_answer[1].answer[9]``
     - +0.074
     - +0.152
     - -0.079
   * - ``u_slice0/vrsp_record[48]``
     - ``u_vlan.g_memory[3].answer_record[9]``
     - +0.106
     - +0.155
     - -0.049
   * - ``u_slice3/vrsp_record[30]``
     - ``u_vlan.g_memory[2].answer_record[4]``
     - +0.125
     - +0.161
     - -0.036
   * - ``u_slice2/xrsp_tag[9]``
     - ``u_crossbar.g_answer[1].answer[9]``
     - +0.083
     - +0.162
     - -0.080
   * - ``u_slice2/vrsp_record[16]``
     - ``u_vlan.g_memory[1].answer_record[3]``
     - +0.123
     - +0.163
     - -0.040
   * - ``u_slice2/xrsp_tag[4]``
     - ``u_crossbar.g_answer[0].answer[9]``
     - +0.152
     - +0.171
     - -0.018
   * - ``u_slice0/xrsp_tag[16]``
     - ``u_crossbar.g_answer[3].answer[6]``
     - +0.161
     - +0.174
     - -0.013

Eleven of the 20 paths agree within 0.03 ns. The routed stage reads 19 of them 0.010 to 0.080 ns
worse than sign-off and one 0.001 ns better. The worst path is the same in both settings, the
crossbar's answer ``u_crossbar.g_answer[0].answer[7]`` into ``u_slice3/xrsp_tag[2]``, at +0.006 ns at
the routed stage and +0.017 ns at sign-off. The path that differs most is the crossbar's answer
``u_crossbar.g_answer[1].answer[9]`` into ``u_slice2/xrsp_tag[9]``, at +0.083 ns against +0.162 ns.

Cause
-----

Sign-off's setting on the flow's slow SPEF gives the routed stage's slack of each of the 20 paths to
0.002 ns, and the flow's setting on sign-off's SPEF gives sign-off's to 0.002 ns. The whole difference
therefore lies in the two extractions of the same layout.

Term by term on the worst path, the cells and arcs are the same, and so are the slice's setup at its
pin, the uncertainty and the reconvergence credit. The clocks are not:

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - Routed stage
     - Sign-off
     - Difference
   * - launching clock at ``u_crossbar.g_answer[0].answer[7]``
     - 3.016
     - 2.977
     - +0.039
   * - data path to ``u_slice3/xrsp_tag[2]``
     - 2.146
     - 2.157
     - -0.010
   * - capturing clock at ``u_slice3/clk``, after the edge
     - 0.980
     - 0.963
     - +0.017
   * - reconvergence credit
     - 0.058
     - 0.057
     - +0.001
   * - slice's setup at the pin
     - 2.080
     - 2.080
     - 0.000
   * - setup uncertainty
     - 0.190
     - 0.190
     - 0.000
   * - slack
     - +0.006
     - +0.017
     - -0.011

Of the launching clock's 0.039 ns, 0.032 ns arise on the trunk from ``clk`` to ``clock_spine3_0_1`` and
0.007 ns below it. The capturing clock runs on the trunk alone, from the same feed through
``clock_slice_1_1`` to the slice. At the trunk's buffers the flow's extraction gives the larger loads:

::

  routed stage  182.1591    0.0915    0.1597    0.6124 ^ clock_feed_3/X (sg13g2_buf_16)
  sign-off      165.8879    0.0851    0.1540    0.6009 ^ clock_feed_3/X (sg13g2_buf_16)
  routed stage  136.4758    0.0729    0.1417    1.4524 ^ clock_spine1_2_2/X (sg13g2_buf_16)
  sign-off      123.7931    0.0679    0.1364    1.4235 ^ clock_spine1_2_2/X (sg13g2_buf_16)

The 37 nets that are routed with the trunk's rule (doubled width and spacing on Metal4 and Metal5) have
2,645 fF in the flow's slow extraction against 2,264 fF in sign-off's, 17 % more, and 20 % less
resistance (``clock_feed_3_net``: 133.5 against 117.2 fF, 762 against 929 ohm). Sign-off's extraction
gives these nets almost no coupling (3 fF in all, against 1,396 fF in the flow's), and it gives the
804 clock nets that the tree builder routes at wider spacing 353 fF of coupling against 4,104 fF.
The other clock nets have 6 % more capacitance in the flow's extraction. The signal nets have 2.1 %
more (792 against 776 pF, of which coupling 503 against 375 pF), and their resistance agrees to 1 %.
These are the two terms that record r26 found. The clocks move by about as much as there: over the
20 paths the launching clock arrives 0.036 to 0.056 ns later in the flow's setting and the capturing
clock 0.017 to 0.018 ns later.

The nine paths outside 0.03 ns fall into two groups (ns; the clocks' part is the capturing clock's
difference less the launching clock's):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Difference
     - Clocks
     - Data path
   * - ``u_slice3/vrsp_record[16]``
     - -0.038
     - -0.039
     - 0.000
   * - ``u_slice2/vrsp_record[16]``
     - -0.040
     - -0.039
     - -0.001
   * - ``u_slice0/vrsp_record[30]``
     - -0.037
     - -0.038
     - 0.000
   * - ``u_slice3/vrsp_record[30]``
     - -0.036
     - -0.039
     - +0.002
   * - ``u_slice0/vrsp_record[48]``
     - -0.049
     - -0.035
     - -0.015
   * - ``u_slice3/xrsp_hit[0]``
     - -0.050
     - -0.022
     - -0.029
   * - ``u_slice2/xrsp_hit[0]``
     - -0.053
     - -0.022
     - -0.032
   * - ``u_slice3/xrsp_tag[9]``
     - -0.079
     - -0.020
     - -0.059
   * - ``u_slice2/xrsp_tag[9]``
     - -0.080
     - -0.019
     - -0.061

The VLAN answers are launched from the band, through 12 of the trunk's nets where the crossbar's
answers pass 9. On ``u_vlan.g_memory[1].answer_record[3]`` to ``u_slice3/vrsp_record[16]`` the
launching clock takes 0.049 ns more on the trunk in the flow's extraction and 0.007 ns more below it,
against the capturing clock's 0.017 ns, so the clocks alone take these paths past 0.03 ns. The four
crossbar answers differ on the clocks by 0.019 to 0.022 ns, within the 0.019 to 0.031 ns of the
crossbar answers that agree, and on the data path by 0.029 to 0.061 ns. On
``u_crossbar.g_answer[1].answer[9]`` to ``u_slice3/xrsp_tag[9]`` the data path's 0.059 ns arise at
two weak drivers: the answer register's output drives 87.0 against 82.2 fF (0.023 ns), and
``rebuffer11005`` (``sg13g2_inv_2``) drives 125.3 against 117.7 fF (0.021 ns). Their nets have 6.5 %
and 6.9 % more capacitance in the flow's extraction (``u_crossbar.g_answer[1].answer[9]``: 78.8
against 74.0 fF, of which coupling 32.1 against 26.2 fF). On ``xrsp_hit[0]`` the difference spreads
along the path, most of it (0.012 ns) at ``rebuffer3086``, which drives 116.7 against 111.8 fF.

The memory test start into slice 3, timed at the routed stage with ``mbist_en`` freed, reads +0.106 ns
there against +0.144 ns in sign-off's mbist mode. Its input delay counts from the mean clock arrival
at the registers, which lies 0.048 ns later in the flow's extraction (3.117 against
3.069 ns), against 0.017 ns at the slice's clock pin and 0.007 ns on the data path.

Every path but one reads worse at the routed stage than at sign-off, so routed repair works against
a slightly pessimistic figure. Nothing was changed.

Not checked
-----------

Hold at the fast corner, the shift mode and the typical corner were not compared, and neither was the
slice. Sign-off's own checks were not run again: its outputs of the release build were read as they
stand. Why sign-off's extraction gives almost no coupling to nets with a non-default rule was not
looked into, and which of the two extractions is nearer the silicon for the wide trunk is still
open. The final DEF of both levels has the same SHA-256 as in an earlier build of the same commit,
which gives the same 20 paths and the same slacks in both settings.
