bit so_here = $sformatf("%m") == "fe_tb.dut.u_slice0";
