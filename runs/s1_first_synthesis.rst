S1: first synthesis and the skid depth
======================================

The first synthesis of the full RTL on the restricted list (``make synth``,
flow/synth.tcl) gave these counts from ``reports/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - LVT
     - SLVT
   * - tla_lane
     - 14,926
     - 3,828
     - 26
     - 2,133
     - 13.7%
     - 0%
   * - tla_top (own, SKID_DEPTH 2)
     - 17,728
     - 5,100
     - 32
     - 2,707
     - 10.5%
     - 0%

The lane is well under its plan of 20,000 cells, so the placed total is
about 75,000 cells rather than 96,000.
We did not pad it, because every cell serves the function.

The top was synthesized at every skid depth.

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - 1
     - 2
     - 3
     - 4
   * - top cells
     - 15,895
     - 17,728
     - 18,653
     - 21,239

Depth 1 lies nearest the planned 16,000 cells, so ``SKID_DEPTH`` is 1.
The workload still runs at 1000 permille at every depth
(``make skid-sweep``), because the crossbar takes the port register while
the skid is empty.

The Vt mix was chosen on the lane with ideal clocks and no wires.
RVT alone with ABC aimed at 500 ps left 219 ps of register-to-register slack,
RVT and LVT aimed at 400 ps left 427 ps, and adding SLVT reached 494 ps for
13.9% SLVT cells.
We kept RVT and LVT in synthesis and left SLVT to timing repair, which keeps
the 25% SLVT budget out of reach of synthesis.
