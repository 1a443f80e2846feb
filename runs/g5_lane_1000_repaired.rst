G5: tla_lane_1000 on the repaired RTL
=====================================

The lane of the 1 GHz grade was built again from synthesis on the repaired
RTL of run M1 (commit 7fc7033), with the split scan enable tiles of G3's
fourth pass (0e3eccd) in the clock tree stage:

.. code-block:: text

   make grade-lane-abstract THREADS=8 ROUTE_THREADS=14     03:34 to 04:24
   make grade-src
   signoff run signoff/tla_lane_1000.toml --record -j 10    04:29 to 04:35

Synthesis by the 900 MHz script gives the same netlist size as M1's lane
(15,158 cells, 3,841 flops, 0 SLVT), since both lanes come from ``rtl/``.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's own timer)
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - G3, last pass with a final database
   * - placement
     - +55.89
     - +5.36
     - 14,872
     - 
   * - clock tree
     - +18.81
     - +6.40
     - 16,575
     - +11.21, +6.03
   * - global route
     - +17.34
     - +8.00
     - 16,623
     - +11.11, +7.90
   * - detailed route
     - +35.80
     - +2.32
     - 16,623
     - -1.26, +4.87 (pass 3); -3.80 (pass 4, no final database)
   * - ECO round
     - +34.00
     - +5.87
     - 16,672
     - +12.64, +6.86 (pass 2)

The detailed route took 19 min 43 s on 14 threads, overflow was 0 and the
router left no marker. The lanes of G3 and G5 differ in their RTL (the
repairs change the flow update) and in the scan enable tiles, and this run
does not separate the two causes.

Sign-off
--------

A first sign-off run, without ``make grade-src``, failed every check that
reads the grade's bench, because the bench comes from the patched copy in
``build/tla_top_1000/src``, which ``make grade-lane-abstract`` does not
build. It also failed electrical on the pending row alone:

.. code-block:: text

   fail pending/slew/*: nothing fails under the pending row tla_lane_1000:electrical:slew/*: remove the row

The row was removed, and the run with the copy in place passed:

.. code-block:: text

   pass setup/func/SS | 0.033998 ns (at least 0), cl_valid$_SDFF_PN0_/QN to up_fentry[20]$_DFF_P_/D
   pass hold/func/FF | 0.005873 ns (at least 0), cl_bentry[14]$_DFFE_PP_/QN to u_bearer_ram2.u_macro/wdata_in[14]
   pass slew/func/SS | 0 pins over; worst _14041_/B 0.2762 ns (at most 0.32)
   pass total | 34.1 mW on the run test=workload, mode func, corner TT
   pass drop/VSS | 0.33857 % (at most 0.75), 2.37 mV at clkbuf_leaf_58_u_up_gate.gated_clk (54.054, 15.12)
   SIGNOFF PASS tla_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 47 SE pins of the record FIFO that stood at up to 367 ps in G3 are no
longer the worst slew; the worst pin is at 276 ps. Mutants catch 30 of 30
and 20 of 20. Power and IR figures rest on the SRAM abstracts and are
estimates. The figures are recorded in ``runs/signoff.csv``.

Not run
-------

``tla_top_1000`` was not built on the repaired RTL, so the grade has no
top sign-off, and the project's own checks of the grade (``make grade``)
were not run. The lane's hand-off views for the grade were written by the
flow but not read back.
