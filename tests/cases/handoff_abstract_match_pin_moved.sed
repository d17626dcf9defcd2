# Moves the first shape of apb_irq up by one row (3.78 um)
0,/RECT  0 323.72 0.8 323.92/s//RECT  0 327.5 0.8 327.7/
