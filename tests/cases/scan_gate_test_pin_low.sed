# Takes the scan enable off the solver input gate, whose test pin then holds it closed in shift
/sg13g2_slgcp_1 \\u_solver\/u_input_gate\/u_cell /{n;s/\.SCE([^)]*)/.SCE(1'b0)/;}
