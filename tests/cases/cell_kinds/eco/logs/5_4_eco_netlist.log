[INFO FLW-0963] 1 new drivers of more than 8 loads placed among their loads
[INFO FLW-0964] 2 buffers split the new nets of more than 20 loads
[INFO FLW-0960] netlist ECO: 9 nets change pins, 6 cells placed anew
[INFO FLW-0961] netlist ECO placed and routed: overflow 0.0 edges 0 violations 0 setup -40.2 hold 15.6 tns -61.0
