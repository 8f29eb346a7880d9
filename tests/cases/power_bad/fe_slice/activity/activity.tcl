set "::so::activity(clk)" {3.125e+08 0.5}
set "::so::activity(desc_valid)" {1.5625e+07 0.1}
set "::so::activity(u_ingress.u_gate.u_cell.GCLK)" {3.125e+07 0.05}
set "::so::activity(u_ingress.u_gate.u_cell.GATE)" {1.5625e+07 0.1}
set "::so::activity(u_bank.g_way\[0\].u_sram.u_macro.A_MEN)" {1.5625e+07 0.1}
set "::so::activity(u_bank.g_way\[0\].u_sram.u_macro.A_REN)" {1.5625e+07 0.1}
set "::so::activity(u_bank.g_way\[0\].u_sram.u_macro.A_WEN)" {0 0}
set "::so::activity(u_window.head\$_DFFE_PN0P_.D)" {7.8125e+06 0.3}
foreach {name figures} [array get ::so::activity] {
    puts "$name $figures"
}
