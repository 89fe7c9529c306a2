Top run 17: register stages on the paths across the strip
=========================================================

Runs top-06 to top-16 showed that every path crossing much of the strip in one cycle
loses 150 to 330 ps on the global route's wires, since a repeated wire covers about
100 um in 110 to 125 ps at the slow corner. Commit 5c21021 gives those paths register
stages (each tile's own copy of the slot broadcast, a configuration stage per tile and
one at the centre for tiles 4 to 7, a read-data register per tile, a BIST stage per SRAM
pair with the compare beside the SRAMs). This run took that RTL through
``make -f flow/desna_sch/top.mk top-place`` with the scan chains of run top-16g, on the
tile views written from the routed tile of run tile-04 (in progress). Slack is at the
slow corner with the functional constraints and ideal clocks.

======================================  ==============  ==============
Figure                                  top-16g         top-17
======================================  ==============  ==============
top's own flops                         2,381           3,057
top cells (of them buffers)             (not kept)      40,671 (19,089)
placed worst / total slack (ps)         -47.3 / -1,278  +5.1 / 0
global route worst slack (ps)           -324.0          -289.0
global route total slack (ps)           (not kept)      -97,795
overflow (tracks)                       218             511
======================================  ==============  ==============

The configuration and BIST paths no longer lead the list. The worst end point is now
the bus slave's read data, reached from a tile's reset register through the gathering
of ``tile_ready`` into ``STATUS.ready``, which still crosses the strip::

   u_slot_control.tile_reset_n[5]$_SDFF_PP0_/CLK
   ...
   u_bus_slave.hrdata[1]$_DFFE_PP_/D     -289.0 (VIOLATED)

Next come the quad registers of the reductions' first cycle (``u_match.g_output[9]
.quad[0]``, -187 ps), which carry two compares and the wire from the tiles' request
pins, and cannot take a register stage without a change to the slot schedule. The
overflow grew with the 676 new flops and their wires, and sits in the bands.

Still to do: a stage for ``tile_ready``, ``tile_overflow`` and the per-tile resets
(which moves the reset figures at the pins), the node placement of the first reduction
cycle, and the overflow.

Flat timing with the routed tile (flat-03)
------------------------------------------

``tools/flat.mk`` now takes the routed tile's own netlist and extracted parasitics when
they exist. With the tile of run tile-04 in all eight places and the top of this run,
flat worst slack at SS is -23.0 ps (total -2,299 ps), on the lead commit of tiles 0
and 1 behind the ``slot_step`` copies. The top's wires are still the placement's
estimate, the clocks are ideal, and 368 nets (tile ports) have no parasitics.
