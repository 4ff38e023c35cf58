ECO stage
=========

The stage in this folder changes a routed release in place. It resynthesizes the
patched RTL, copies the changed cones into the routed database, places the new cells
with every release cell locked, hangs new flops on nearby clock and reset leaves,
stitches them into their domain's chains, repairs only the touched paths and routes
incrementally (``make eco-gds`` with ``ECO_BASE``, ``ECO_PATCH``, ``ECO_FROZEN`` and
``ECO_FROZEN_GROUPS`` set). It adds cells and so changes the base layers. It was last
run for release 1.1 (run records r15 to r17) and has not been run on release 2.x.

Metal-only changes with the spare cells
---------------------------------------

From release 2.1 the layout carries 20 spare groups (specification, section "Spare
cells"). A change after tape-out that fits in them keeps every cell, fill cell and
diffusion shape in place and changes only the metal and via layers. Such a change
has not been made on this block. It would take these steps on the routed database of
the release:

1. Map the change to the spare cells. Each group holds two scan flops, a MUX2, two
   XOR2, NAND2, NOR2, AOI21, OAI21 and two inverters. A register bit takes a flop and
   the multiplexer for its enable, since no spare clock gate exists. The table of
   groups in the integration notes gives each group's place and clock, so a new flop
   is taken from a group of its own domain near the logic that it joins, and its clock
   needs no change. Inverters and buffers that the change needs beyond a group's are
   taken from another group or made from a NAND2 or NOR2 with its inputs joined.
2. Edit the database with odb: disconnect each pin that the change uses from its
   group's tie net, connect it to the functional net, and disconnect the functional
   pins that the change replaces. Clear the ``dont_touch`` mark of the spare cells
   that the change takes, and of no other cell. A taken flop's reset moves from the
   group's tie-high net to its domain's reset leaf, and its scan data and scan enable
   stay tied unless the change also stitches it into a chain.
3. Route incrementally: ``global_route -start_incremental``, destroy the wires of every
   net whose pins changed (``odb::dbWire_destroy``), ``global_route
   -end_incremental``, then ``detailed_route``. Placement, repair, buffering and fill
   must not run, because each would move or add a cell. Extract, time both modes at
   both corners and stream the GDS as the flow's final stage does.
4. Sign off with a configuration whose ``[frozen]`` table starts at the release's
   routed DEF and keeps ``base_layers``, ``pins`` and ``outline``, with the taken spare
   cells' changed connections named under ``except`` with their reason. ``base_layers``
   then shows that no cell moved, was added or was removed. The equivalence and RTL
   checks compare the changed netlist with the changed RTL as for any release.

A timing miss that metal cannot mend (a path through a spare cell far from its loads)
sends the change to the base layers and to the stage above.
