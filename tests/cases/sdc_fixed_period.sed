/CLK_PERIOD/,/^}/d
