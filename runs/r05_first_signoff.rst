R05: first whole sign-off of the routed block
=============================================

The first whole sign-off ran on the routed block of the current RTL (commit
4065bb7 and the layout scripts of commit 27a4171). Placement, routing, design
rule and LVS checks, slack and the clock checks passed. Five checks failed
and three could not run, all from one fault:

.. code-block:: text

   structure  1 undriven nets and pins not listed under [[allow]] what = "undriven": axil_clock_delay_1111471.A
   structure  17 unread inputs not listed under [[allow]] what = "unread_input": s_axil_aclk, ...
   crossings  223 registers whose clock pin can switch and takes no clock of the SDC: u_axil.address_q[0], ...
   equiv      223 of 3823 registers' clocks and edges differ from the synthesised netlist
   gatesim    final/test=workload: an AXI4-Lite output is high during the AXI4-Lite reset
   power      the workload test=workload fails on the final netlist

When the global route stage took a buffer off the AXI4-Lite clock chain, it
moved the ``s_axil_aclk`` port onto the buffer's output net. The DEF was
legal and the router timed it correctly, but the netlist that the sign-off
writes from the DEF joins a port to its logic only through a net of the
port's name, so the whole AXI4-Lite domain lost its clock. The removal now
moves the buffer's loads onto the port's own net, and the routing stage
stops if any port lies on a net of another name.

The same run showed 16 input bits that no function reads (the guard bits of
the sample word, ``wstrb`` and ``wdata[31:28]``), which the interface
specification allows and the configuration now lists with their reasons.
The eight reserved bits of the carrier word come from registers, so they
are no constant outputs and their entry was removed.

==================  ============================  ==================
Check               First run                     After the fix
==================  ============================  ==================
structure           3 items failed                pass
crossings           223 unclocked registers       pass
equiv               223 clock mismatches          pass
rtl                 221 clock mismatches          pass
gatesim             9 final-netlist runs failed   pass
power, ir           could not run                 pass, 13.5 mW,
                                                  0.04% drop
record              no row                        written
==================  ============================  ==================

The ``record`` check needs a row in ``runs/signoff.csv``, which the second
whole run wrote with ``--record``. That run ended with:

.. code-block:: text

   figures: ... power_mw=13.463 period_ns=10 setup_slack_ns=1.2452 hold_slack_ns=0.070237 ...
   SIGNOFF PASS blowhole_dem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout did not all pass. The lane's
issue, read and write stages sit below the 65% floor (``check-stages``), and
the four-state reset bench finds ``scan_out`` unknown on the routed netlist
(``reset-sim-netlist``). Both stand in ``signoff/pending``, so the block is
not signed off yet. The floorplan, fanout, lane latency, clone record, RTL
reset and scan shift checks passed.
