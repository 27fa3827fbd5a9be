[INFO FLW-0970] setup -40.1 ps, hold 15.6 ps, 1 slew and 0 load misses
[INFO RSZ-0039] Resized 1 instances.
[INFO RSZ-0032] Inserted 1 hold buffers.
[INFO RSZ-0032] Inserted 3 hold buffers.
[INFO FLW-0971] repair round placed and routed: overflow 0.0 edges 0 violations 0 setup 6.3 hold 17.7 tns 0.0
