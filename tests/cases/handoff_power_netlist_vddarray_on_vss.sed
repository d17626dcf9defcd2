# First SRAM's array supply on the ground net
0,/\.\\VDDARRAY! (VDD)/s//.\\VDDARRAY! (VSS)/
