R04: shorts between the sample pins and the notch blockage
==========================================================

The first detailed route closed its own violations by the fifth round and
then stopped with 132 left, all shorts on Metal3 and Metal4:

.. code-block:: text

   [WARNING DRT-9950] 66 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: s_axis_tdata[0]). No wire mends them.
   violation type: Short
       srcs: net:s_axis_tdata[0] obstruction:
       bbox = (978.1400, 665.2790) - (978.3400, 665.2810) on Layer Metal4

The floorplan fills the notch with routing blockages on Metal1 to
TopMetal1, so that the grid's straps end at the die's notch edges. The
sample pins sit on those edges, and each pin touched the blockage. A run of
the design rule check with the blockages deleted from the routed database
found no violation, since the router already keeps its wires out of the
notch of the die.

The routing stage now removes the notch blockages before the global route.

===================  ==============  ==============
Run                  DRC violations  Antenna nets
===================  ==============  ==============
blockages kept       132             0
blockages removed    0               0
===================  ==============  ==============

The same blockages showed up in the first LEF abstract, which the router
writes with every layer blocked over the notch. That is handled in the
views (``flow/clip_abstract.py``).
