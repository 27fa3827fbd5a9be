[INFO FLW-0970] setup 6.3 ps, hold 17.7 ps, 0 slew and 0 load misses
