R02: first placement of the full RTL
====================================

The synthesized netlist of R01 was taken through floorplan, scan swap, power
grid, global placement with scan stitching, repair and detailed placement
(``make place check-floorplan``, commit 1c8ac8d, 8 threads, under a minute).

.. image:: images/r02_place.png
   :width: 600

============================  ====================================
Figure                        Value
============================  ====================================
Core L bounding box           2,532.48 x 1,583.82 um
Notch                         1,080.96 x 926.10 um
Utilization, scan netlist     51.8% of the L after SRAM halos
Utilization, placed           54.7%
Placed cells                  48,945
Setup WNS, clk                +0.85 ns (ideal clocks)
Setup WNS, s_axil_aclk        +2.78 ns (ideal clocks)
TNS                           0
Trial global route            4 gcell edges over by one track
Floorplan and scan check      12 passed, 0 failed
============================  ====================================

The worst core paths start at the lane 0 bank reads (7.87 ns from the SRAM
clock to A_DOUT, then two buffers into the capture register) and in the
combiner's first products. The AXI4-Lite side has over 2.5 ns to spare.

The first grid put Metal5 straps over the Metal1 rails, and the grid
generator joined the rails with Metal2 to Metal4 bars across the whole
block. The trial global route then found 15,681 gcell edges short. With the
straps between the rails, the same placement showed 4. A rough static
estimate of the drop with TopMetal1 straps every 75.6 um gave 15.1% on VDD,
so the pitch went to 25.2 um (2.7% by the same estimate, against the
specification's 3%). The sign-off drop with the workload's activity has not
been run yet.

The project's own checks on this placement (scripts/checks.mk) found the lane
latency fixed at 4 cycles, the R, B and W stages at 73 to 83% of the period
and the combiner's stages at 74 to 83%, but seven sequencer, twiddle and
re-indexer flops above 24 loads, and the paths into the lanes' address
registers at 33 to 38% of the period. Those went back to the RTL.

Not checked on this run: hold, clock trees, routing and the sign-off drop.
