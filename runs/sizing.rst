Sizing run: ARRAYS_PER_BANK
===========================

The sizing parameter was set from two trial syntheses of ``salu_bank`` on
2026-12-21. Both used the SS Liberty of LVT, RVT and SLVT (SEQ, SIMPLE, AO,
OA and INVBUF), the register-file macro's typical view last, four threads,
same-polarity registers, and a trial SDC with the 740.7 ps clock, 22 ps of
setup uncertainty and the bank port budgets (296.3 ps in, 259.2 ps out). The
RTL was the bank as committed in "Bank partition RTL" with only the package
constant changed.

.. list-table::
   :header-rows: 1

   * - ARRAYS_PER_BANK
     - Cells
     - Registers
     - Area (um2)
     - Slack by the synthesis estimate
   * - 4
     - 18,438
     - 3,511
     - 6,590.5
     - +1 ps
   * - 5
     - 22,637
     - 4,322
     - 8,196.7
     - +3 ps

The plan's estimate of 58,000 cells a bank is about three times what the
function synthesizes to. Each array adds about 4,200 cells, so no value in the
accepted range of 2 to 5 comes near the estimate. The value 5 comes nearest
and is taken. Nothing was added or removed to reach a size, and the planned
sizes in the specification are corrected to the measured ones.

Consequences: 20 arrays in the unit, 20 register-file macros a bank and 82
macros in all (80 register files and the two program-table macros). The
array field of a program slot stays five bits wide and names arrays 0 to 19.
