set "::so::activity(clk)" {3.125e+08 0.5}
set "::so::activity(pclk)" {1e+08 0.5}
set "::so::activity(u_crossbar.g_answer\[2\].u_gate.u_cell.GCLK)" {6.25e+07 0.1}
set "::so::activity(u_crossbar.g_answer\[2\].u_gate.u_cell.GATE)" {3.125e+07 0.2}
set "::so::activity(u_control.u_protection.u_sram.u_macro.A_MEN)" {1e+06 0.3}
set "::so::activity(u_control.u_protection.u_sram.u_macro.A_REN)" {1e+06 0.3}
set "::so::activity(u_control.u_protection.u_sram.u_macro.A_WEN)" {0 0}
foreach {name figures} [array get ::so::activity] {
    puts "$name $figures"
}
