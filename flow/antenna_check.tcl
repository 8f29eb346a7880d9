# the open checker's antenna report on a routed DEF, for the layout's block-pin step
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
check_antennas -report_file $::env(REPORT)
