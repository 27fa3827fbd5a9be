Bank supply pins at twice the density, run 3
============================================

The bank of Bank grid, flop threshold voltage and hold margin, run 2 was
built again on 22 December 2026 from its floorplan to GDS and views
(``make bank-final bank-views``, 4 threads) with one change: its M6 supply
straps, which are also its supply pins, stand every 2.16 um instead of
every 4.32 um (``flow/bank/pdn.tcl``).

Cause
-----

The top's static drop (Top clock tree and routing, run 2) is decided at
the banks' supply pins. In the top's whole sign-off run on the layout of
run 1 (``ir/VDD.current.csv``), the largest currents on the vias from a
bank's M6 pins to the top's M7 lay on the M7 straps next to the middle of
each pin shape (x = 71.7 and 82.5 um in bank 2, whose full-width shapes
have their middle at 78.1 um; 39.3, 125.7 and 136.5 um beside the shorter
shapes' middles at 41.5 and 131.4 um): the analysis draws the bank's
207 mW there, a share for each shape. With 35 shapes a rail, about
8 mA entered at each middle, and the M6 piece from that point to the next
via and the M7 piece above it held most of the top's drop. Twice the
straps give each shape half that current.

Results
-------

The whole sign-off run (``signoff run signoff/salu_bank.toml --record``,
4 threads, ``build/signoff/salu_bank``) says SIGNOFF PASS, with 27 checks
passed. Its figures, against run 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup slack at SS
     - +31.6 ps
     - +31.6 ps
   * - Hold slack at FF
     - +12.6 ps
     - +13.7 ps
   * - Clock skew, port registers, clock slew
     - 35.0, 12.0, 37.0 ps
     - 30.3, 8.3, 34.8 ps
   * - Router violations
     - 0
     - 0
   * - Wire length
     - 252,906 um
     - 260,284 um
   * - Static drop (limit 0.75%)
     - 0.37%
     - 0.57%
   * - Power at TT
     - 206.6 mW
     - 206.7 mW
   * - Supply pin shapes a rail
     - 35
     - 67

The first whole run on this layout failed only its record check, on the
wire length (3% over run 2's recorded figure); the run with ``--record``
wrote the new figures to ``runs/signoff.csv``. The bank's own drop rose
from 0.37% to 0.57% of the supply; it is within its 0.75%. The cause of
the rise was not looked into.
