R54: the SRAM ports of release 1.6, measured, and the clock offsets derived from them
======================================================================================

Before any change for release 1.7 we rebuilt release 1.6's layout (R48
layout f, signed off as R49) from commit b896327 with an empty build
folder; its ECO stage ended at the recorded figures (setup +0.959 ns, hold
+0.126 ns in the flow's timing, four rounds). ``make sram-port-report``
(``flow/report_sram_ports.tcl``) then timed the ECO stage's database on its
extraction at the slow, typical and fast corners in the function mode and
at the slow and fast corners in the shift mode, for every SRAM port: the
eight macros' port A and the four lane banks' port B, 881 timed input pins
in all. It wrote the worst hold path to every pin in full (clock paths,
slews, the library's hold time, the clock reconvergence pessimism), the
worst setup and hold slack of every pin in every scene, the read paths'
worst setup from each port's clock pin, the clock arrivals, the register
that launches the worst hold path into each BIST pin with the timing at its
own inputs, and the worst hold path through each of the 1,242 delay cells.
``scripts/derive_sram_offsets.py --extract`` kept the tables that the
derivation reads in ``runs/r54/`` (the hold paths as ``hold.csv``), and

::

    python3 scripts/derive_sram_offsets.py runs/r54 --tcl flow/sram_clock_schedule.tcl --report OUT

derives the schedule from them (``make sram-offsets`` checks that the
committed ``flow/sram_clock_schedule.tcl`` is what the tables give). The
tables below are its report.

How the offsets are derived
---------------------------

A port's offset is the amount by which its clock pins must arrive earlier
than on R49. The hold without pads of a pin is the worst path's slack less
the delay of the delay cells on that path (a path that other delay cells
would then make the worst is not seen, so the figure is a bound from
above). An offset o moves a pin's hold slack by +1.05 o and its setup slack
by -0.95 o (the constraints' late and early derates), less 0.10 (c - c')
for the clock path that the pin's clock and its launching register's no
longer share: c is the common point's arrival, read from the path's clock
reconvergence pessimism, and c' the tap's net, one tap delay (0.080 ns
fast, 0.199 ns slow) ahead of the pin, since the taps hang on the ungated
tree above every gate. The SRAM inputs' hold time grows with the clock
slew at the pin (0.337 to 0.404 ns fast and 0.845 to 0.970 ns slow over 62
to 192 ps on the address pins, in the kit's Liberty), so each pin's need
is taken at the slew cap of the schedule (80 ps fast, 200 ps slow) where
its slew on R49 was less. Per pin and corner, in both modes, the least o
that leaves the hold without pads at the ECO's margin of 0.125 ns is
found; per port the largest of them counts (``need``). One tap serves all
corners and the tree's offset grows with the corner as the registers' mean
does (0.906, 1.396 and 2.253 ns at the fast, typical and slow corners, a
ratio of 2.49 from fast to slow), so the planned offset at the slow corner
is the larger of the slow need and the fast need times 2.49, each with the
late tolerance added (0.060 ns fast, 0.090 ns typical, 0.150 ns slow),
since a tap lands within a tolerance of its plan. The setup cap is the
largest o at which every input pin of the port keeps the setup aim of
+0.9 ns at the slow corner, counted the same way. A port may come early by
as much as its cap leaves above the planned offset, and by twice the late
tolerance at least, which the plan then keeps below the cap; the schedule
carries that early tolerance per port and corner. The schedule counts each
port's arrival from the core registers' mean: offset plus the mean less the
port's arrival on R49.

The expected delay cells count, for each pin still short under the
planned offset at either corner, its shortfall over the mean delay of a
delay cell on these paths (0.216 ns fast, 0.519 ns slow), rounded up.

Per port and pin kind (hold and setup in ns; hold without pads is the worst path's slack less its delay cells' delay; both modes):

+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| port                           | kind                        | pins | hold req fast  | hold req slow  | clock slew fast/slow ps | hold fast | hold slow | no pads fast | no pads slow | setup slow | delay cells |
+================================+=============================+======+================+================+=========================+===========+===========+==============+==============+============+=============+
| u_fifo.u_sram.u_macro:A        | BIST address, data and mask | 73   | 0.291 to 0.391 | 0.698 to 0.996 | 19-19/44-44             | 0.199     | 0.564     | -0.288       | -0.586       | 6.194      | 24          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_fifo.u_sram.u_macro:A        | address and data            | 66   | 0.239 to 0.385 | 0.570 to 0.977 | 19-19/44-44             | 0.175     | 0.461     | -0.359       | -0.820       | 7.760      | 122         |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_fifo.u_sram.u_macro:A        | enables                     | 6    | 0.142 to 0.162 | 0.274 to 0.349 | 19-19/44-44             | 0.135     | 0.527     | -0.070       | -0.001       | 7.756      | 10          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:A      | BIST address, data and mask | 10   | 0.298 to 0.334 | 0.717 to 0.835 | 31-31/76-76             | 0.142     | 0.385     | -0.271       | -0.643       | 8.177      | 18          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:A      | address and data            | 10   | 0.292 to 0.334 | 0.694 to 0.832 | 31-31/76-76             | 0.159     | 0.551     | 0.159        | 0.551        | 3.527      | 0           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:A      | enables                     | 4    | 0.149 to 0.177 | 0.334 to 0.391 | 31-31/76-76             | 0.150     | 0.554     | -0.081       | -0.113       | 5.877      | 3           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:B      | BIST address, data and mask | 42   | 0.293 to 0.373 | 0.701 to 0.973 | 31-31/75-75             | 0.136     | 0.364     | -0.254       | -0.623       | 5.880      | 29          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:B      | address and data            | 42   | 0.293 to 0.378 | 0.683 to 0.987 | 31-31/75-75             | 0.137     | 0.275     | -0.164       | -0.449       | 1.534      | 49          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank0.u_macro:B      | enables                     | 4    | 0.154 to 0.162 | 0.299 to 0.321 | 31-31/75-75             | 0.184     | 0.541     | -0.069       | -0.064       | 3.889      | 2           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:A      | BIST address, data and mask | 10   | 0.295 to 0.341 | 0.707 to 0.857 | 33-33/82-82             | 0.156     | 0.435     | -0.220       | -0.488       | 7.921      | 20          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:A      | address and data            | 10   | 0.303 to 0.331 | 0.733 to 0.824 | 33-33/82-82             | 0.180     | 0.603     | 0.093        | 0.343        | 4.401      | 3           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:A      | enables                     | 4    | 0.136 to 0.170 | 0.256 to 0.393 | 33-33/82-82             | 0.167     | 0.593     | 0.063        | 0.323        | 6.443      | 2           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:B      | BIST address, data and mask | 42   | 0.293 to 0.372 | 0.700 to 0.969 | 30-30/73-73             | 0.151     | 0.444     | -0.238       | -0.553       | 6.123      | 31          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:B      | address and data            | 42   | 0.250 to 0.377 | 0.731 to 0.983 | 30-30/73-73             | 0.141     | 0.318     | -0.121       | -0.267       | 1.327      | 42          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane0.u_bank1.u_macro:B      | enables                     | 4    | 0.121 to 0.170 | 0.248 to 0.347 | 30-30/73-73             | 0.245     | 0.718     | -0.098       | -0.118       | 5.763      | 3           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:A      | BIST address, data and mask | 10   | 0.294 to 0.323 | 0.703 to 0.798 | 29-29/68-68             | 0.160     | 0.419     | -0.229       | -0.553       | 7.982      | 21          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:A      | address and data            | 10   | 0.289 to 0.319 | 0.700 to 0.779 | 29-29/68-68             | 0.192     | 0.597     | 0.192        | 0.597        | 3.761      | 0           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:A      | enables                     | 4    | 0.133 to 0.178 | 0.283 to 0.390 | 29-29/68-68             | 0.163     | 0.512     | 0.074        | 0.263        | 6.134      | 2           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:B      | BIST address, data and mask | 42   | 0.302 to 0.374 | 0.733 to 0.974 | 29-29/68-68             | 0.157     | 0.332     | -0.270       | -0.702       | 6.695      | 32          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:B      | address and data            | 42   | 0.298 to 0.378 | 0.716 to 0.986 | 29-29/68-68             | 0.159     | 0.291     | -0.122       | -0.469       | 1.587      | 45          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank0.u_macro:B      | enables                     | 4    | 0.151 to 0.169 | 0.294 to 0.364 | 29-29/68-68             | 0.170     | 0.532     | 0.073        | 0.257        | 4.676      | 2           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:A      | BIST address, data and mask | 10   | 0.292 to 0.320 | 0.709 to 0.797 | 18-18/42-42             | 0.211     | 0.541     | -0.239       | -0.573       | 7.899      | 19          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:A      | address and data            | 10   | 0.282 to 0.309 | 0.518 to 0.759 | 18-18/42-42             | 0.196     | 0.662     | 0.196        | 0.662        | 3.026      | 0           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:A      | enables                     | 4    | 0.123 to 0.165 | 0.264 to 0.338 | 18-18/42-42             | 0.354     | 1.015     | -0.037       | 0.028        | 5.741      | 3           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:B      | BIST address, data and mask | 42   | 0.292 to 0.373 | 0.709 to 0.970 | 18-18/42-42             | 0.173     | 0.411     | -0.303       | -0.773       | 7.607      | 43          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:B      | address and data            | 42   | 0.281 to 0.375 | 0.662 to 0.978 | 18-18/42-42             | 0.173     | 0.384     | -0.091       | -0.308       | 1.484      | 26          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_lane1.u_bank1.u_macro:B      | enables                     | 4    | 0.135 to 0.155 | 0.303 to 0.318 | 18-18/42-42             | 0.241     | 0.681     | -0.140       | -0.274       | 5.769      | 3           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_pilot_store.u_sram.u_macro:A | BIST address, data and mask | 73   | 0.267 to 0.379 | 0.653 to 0.959 | 23-23/55-55             | 0.139     | 0.353     | -0.289       | -0.682       | 6.842      | 25          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_pilot_store.u_sram.u_macro:A | address and data            | 73   | 0.255 to 0.391 | 0.609 to 0.999 | 23-23/55-55             | 0.163     | 0.408     | -0.253       | -0.633       | 7.483      | 67          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_pilot_store.u_sram.u_macro:A | enables                     | 6    | 0.139 to 0.165 | 0.260 to 0.385 | 23-23/55-55             | 0.162     | 0.466     | -0.108       | -0.132       | 6.852      | 4           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_reindex.u_map.u_macro:A      | BIST address, data and mask | 25   | 0.231 to 0.321 | 0.551 to 0.795 | 22-22/55-55             | 0.144     | 0.355     | -0.240       | -0.575       | 8.103      | 29          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_reindex.u_map.u_macro:A      | address and data            | 25   | 0.249 to 0.313 | 0.600 to 0.770 | 22-22/55-55             | 0.130     | 0.390     | -0.178       | -0.415       | 8.250      | 48          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_reindex.u_map.u_macro:A      | enables                     | 6    | 0.148 to 0.167 | 0.282 to 0.359 | 22-22/55-55             | 0.148     | 0.594     | -0.081       | -0.106       | 7.592      | 9           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_twiddle.u_table.u_macro:A    | BIST address, data and mask | 41   | 0.306 to 0.340 | 0.756 to 0.851 | 34-34/83-83             | 0.141     | 0.278     | -0.266       | -0.704       | 7.507      | 24          |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_twiddle.u_table.u_macro:A    | address and data            | 33   | 0.250 to 0.342 | 0.595 to 0.859 | 34-34/83-83             | 0.174     | 0.590     | -0.270       | -0.363       | 3.143      | 5           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+
| u_twiddle.u_table.u_macro:A    | enables                     | 6    | 0.145 to 0.173 | 0.273 to 0.352 | 34-34/83-83             | 0.152     | 0.522     | -0.089       | -0.152       | 5.121      | 5           |
+--------------------------------+-----------------------------+------+----------------+----------------+-------------------------+-----------+-----------+--------------+--------------+------------+-------------+

Per port (offsets in ns ahead of the present arrival; read paths' worst setup at slow):

+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| port                           | arrival fast/slow | need fast | need slow | setup cap slow | offset fast | offset typ | offset slow | ahead of mean f/t/s | worst input setup | read paths setup    | delay cells now | expected | short pins |
+================================+===================+===========+===========+================+=============+============+=============+=====================+===================+=====================+=================+==========+============+
| u_fifo.u_sram.u_macro:A        | 0.933/2.282       | 0.491     | 1.043     | 3.000          | 0.551       | 0.849      | 1.370       | 0.525/0.827/1.341   | 6.194             | 2.436 (64 ends)     | 156             | 0        | 0/145      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane0.u_bank0.u_macro:A      | 0.902/2.301       | 0.401     | 0.845     | 2.556          | 0.461       | 0.710      | 1.146       | 0.465/0.701/1.098   | 3.527             | 1.433 (32 ends)     | 21              | 0        | 0/24       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane0.u_bank0.u_macro:B      | 0.902/2.301       | 0.385     | 0.827     | 0.668          | 0.148       | 0.228      | 0.368       | 0.152/0.219/0.319   | 1.534             | none (no read data) | 80              | 66       | 59/88      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane0.u_bank1.u_macro:A      | 0.882/2.223       | 0.352     | 0.692     | 3.000          | 0.412       | 0.634      | 1.024       | 0.436/0.666/1.053   | 4.401             | 1.495 (32 ends)     | 25              | 0        | 0/24       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane0.u_bank1.u_macro:B      | 0.881/2.218       | 0.370     | 0.762     | 0.450          | 0.060       | 0.093      | 0.150       | 0.085/0.127/0.184   | 1.327             | none (no read data) | 76              | 80       | 64/88      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane1.u_bank0.u_macro:A      | 0.855/2.217       | 0.362     | 0.767     | 2.840          | 0.422       | 0.650      | 1.049       | 0.474/0.697/1.084   | 3.761             | 1.194 (32 ends)     | 23              | 0        | 0/24       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane1.u_bank0.u_macro:B      | 0.855/2.217       | 0.402     | 0.908     | 0.723          | 0.170       | 0.262      | 0.423       | 0.222/0.309/0.458   | 1.587             | none (no read data) | 79              | 45       | 43/88      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane1.u_bank1.u_macro:A      | 0.901/2.323       | 0.377     | 0.809     | 2.149          | 0.437       | 0.673      | 1.086       | 0.443/0.654/1.016   | 3.026             | 1.143 (32 ends)     | 22              | 0        | 0/24       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_lane1.u_bank1.u_macro:B      | 0.901/2.323       | 0.438     | 0.999     | 0.615          | 0.127       | 0.195      | 0.315       | 0.132/0.176/0.245   | 1.484             | none (no read data) | 72              | 68       | 54/88      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_pilot_store.u_sram.u_macro:A | 0.875/2.246       | 0.423     | 0.902     | 3.000          | 0.483       | 0.744      | 1.200       | 0.514/0.770/1.206   | 6.842             | 1.784 (64 ends)     | 96              | 0        | 0/152      |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_reindex.u_map.u_macro:A      | 0.872/2.243       | 0.376     | 0.800     | 3.000          | 0.436       | 0.672      | 1.084       | 0.470/0.701/1.094   | 7.592             | 2.290 (16 ends)     | 86              | 0        | 0/56       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+
| u_twiddle.u_table.u_macro:A    | 0.856/2.242       | 0.399     | 0.897     | 2.331          | 0.459       | 0.707      | 1.141       | 0.510/0.744/1.151   | 3.143             | 2.446 (32 ends)     | 34              | 0        | 0/80       |
+--------------------------------+-------------------+-----------+-----------+----------------+-------------+------------+-------------+---------------------+-------------------+---------------------+-----------------+----------+------------+

Late collar branch, where the port's offset leaves its BIST pins short (ns; the branch's delay at the fast corner, slow = fast x 2.49):

+---------------------------+----------------+-------------+----------+--------------+---------------------+------------------------+-----------------------------+-------------------------+
| port                      | BIST need fast | offset fast | short by | collar flops | hold into them fast | setup out of them slow | room for a late branch fast | verdict                 |
+===========================+================+=============+==========+==============+=====================+========================+=============================+=========================+
| u_lane0.u_bank0.u_macro:B | 0.385          | 0.148       | 0.297    | 13           | 0.174               | 7.514                  | 0.049                       | could cover 0.049 of it |
+---------------------------+----------------+-------------+----------+--------------+---------------------+------------------------+-----------------------------+-------------------------+
| u_lane0.u_bank1.u_macro:B | 0.370          | 0.060       | 0.370    | 13           | 0.151               | 2.395                  | 0.026                       | could cover 0.026 of it |
+---------------------------+----------------+-------------+----------+--------------+---------------------+------------------------+-----------------------------+-------------------------+
| u_lane1.u_bank0.u_macro:B | 0.402          | 0.170       | 0.292    | 13           | 0.167               | 8.554                  | 0.042                       | could cover 0.042 of it |
+---------------------------+----------------+-------------+----------+--------------+---------------------+------------------------+-----------------------------+-------------------------+
| u_lane1.u_bank1.u_macro:B | 0.438          | 0.127       | 0.371    | 13           | 0.170               | 8.615                  | 0.045                       | could cover 0.045 of it |
+---------------------------+----------------+-------------+----------+--------------+---------------------+------------------------+-----------------------------+-------------------------+

Delay cells now: 1242 in all, 770 at SRAM pins, 275 into registers inside one clock, 197 on crossings. Expected at the SRAM pins under the offsets: 259; in all, with the rest unchanged: 731.

What the measurement shows
--------------------------

* 770 of the 1,242 delay cells sit on paths into SRAM pins, 275 on paths
  into registers inside one clock and 197 on the crossings between the
  clocks. Every port's hold without pads is short at both corners, by up to
  0.48 ns at the fast corner (the FIFO's data pins, launched from write
  registers behind a gate whose branch ends 0.08 ns before the macro's
  clock pin).
* Port A of every macro has 2.1 ns or more of setup at its input pins at
  the slow corner and takes its whole offset (1.02 to 1.37 ns at the slow
  corner, 0.41 to 0.55 ns at the fast one).
* Port B of the four lane banks is driven by the write stage with 1.33 to
  1.59 ns of setup at the slow corner, which caps its offset at 0.45 to
  0.72 ns (slow) and leaves 0.15 to 0.42 ns planned after the early
  tolerance, against a need of 1.07 to 1.24 ns with the late tolerance.
  Port B's pins keep delay cells: all 259 expected at SRAM pins are
  theirs.
* The collars' registers that drive port B's BIST pins keep only 0.15 to
  0.17 ns of hold at their own inputs at the fast corner (with R49's
  pads), so a late clock on the collars' branch could give those pins
  0.026 to 0.049 ns, against shortfalls of 0.29 to 0.37 ns; their setup
  (1.57 to 2.59 ns into them, 2.4 ns or more out of them at the slow
  corner) would allow more, but their inputs would then need the pads
  instead. No late collar branch is built.
* Expected under the schedule: 259 delay cells at SRAM pins, 731 in all
  with the registers' and the crossings' 472 unchanged, above the aim of
  620: port B's setup cannot give the offset that the count needs. The
  figure is an estimate from R49's paths, which counts every short pin
  at the mean delay cell of R49's paths and leaves the registers' and
  crossings' pads as they are; the layout's own count is in R55.
* The read paths, which the offset speeds up by as much, start from 1.14
  to 2.45 ns of setup at the slow corner (lane 1's banks the least).
