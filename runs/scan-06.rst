Run scan-06: every scan port on the west edge
=============================================

The requirement puts test on the west edge, but the pin script placed the ports of the
tiles' chains above their tiles and three ports of the top's own chains on the north
edge. These runs find why, and move all 36 scan ports west. Every run is ``make
top-place CPUS=4-7 THREADS=4`` on cores 4 to 7, on the views of the tile placed in the
same build, and the figures are at placement with ideal clocks. Each mode's constraints
were read into the placed database at SS and at FF with the placement's wire estimates,
and the worst setup and hold path of each scan port was read from the timer. The script
of those sessions was not kept.

Cause
-----

The tile's views are written from constraints that hold nothing constant, so they keep a
setup check on ``scan_in`` and a clock-to-output arc on ``scan_out`` whatever the scan
enable. The top's functional and BIST constraints hold ``scan_en`` and ``test_mode`` at
0, but the timer cannot see through a view, so each tile chain's wires are timed at the
fabric clock against the 500 ps port budgets. The top's own chains are timed too: the
kit's scan flop has a setup check on ``SI`` with no condition, and a chain's last flop
drives its ``scan_out`` with functional data.

Run scan-06b moved the pins west and changed nothing else. In functional mode 20 of the
36 ports missed at SS, tile 7's worst, and chains 16 and 17, split by x, missed by about
100 ps at their far ends::

   port func SS  scan_in[15]   setup  -286.6
   port func SS  scan_out[15]  setup  -378.3
   port func SS  scan_out[16]  setup   -97.7
   port func SS  scan_out[17]  setup   -98.6

Repair put up to 28 buffers on a single scan wire chasing these paths, and the placement
report stopped, since its trace followed at most 32 cells between two flops.

Fix
---

A chain carries nothing outside test mode. The top now passes both ends of each tile
chain through an AND gate with ``test_mode`` (two assignments in ``desna_sch``), so the
functional and BIST modes find the tiles' scan pins and ``scan_out[15:0]`` constant and
time no path through them, with no timing exception. Shift mode times them against its
5 ns budgets as before. The flow's constraints leave ``test_mode`` free, so they give
these 32 ports the shift budget with ``set_max_delay``. The testbench requires
``scan_out[15:0]`` at 0 while ``test_mode`` is low.

The top's chains 16 and 17 now split its flops by y and each runs out from the west end
and back, so both ends lie beside the pins. Test-only flops at the west edge in each
tile chain (32 flops on a test clock, kept out of the swap and the stitching) would have
served as well, but lengthen every chain. The gates cost no flop and no change to the
chains.

Both chain tracers now cross an AND gate whose other input comes from ``test_mode``
through buffers, and the layout's tracer follows up to 128 cells, since the tiles'
chains passed up to 50 repeaters on their way to the west edge and back (run scan-06c,
49 in scan-06d).

Results
-------

Least slack over the scan ports, in ps. Functional setup is at SS and hold at FF, and
"constant" counts the ports with no timed path.

==========================  ============  ============  ============  ============
Figure                      scan-06a      scan-06b      scan-06c      scan-06d
==========================  ============  ============  ============  ============
scan pins                   north, 1      west          west          west
                            west
gates on the tile chains    no            no            yes           yes
chains 16 and 17            by x          by x          by x          by y, looped
func setup                  +205.9        -378.3        +98.5         +255.3
func hold                   +18.0         +94.1         +152.5        +67.5
ports constant in func      0             0             32            32
shift setup                 +4,576.2      +4,007.3      +3,111.0      +3,105.8
shift hold                  +18.0         +94.1         +113.8        +68.1
chain 16 and 17 wire (um)   19,398        20,439        19,168        16,759
placed WNS                  +76.8         -378.3        +74.6         +88.1
global route WNS            -218.5                      -296.3        -190.6
top buffers                 17,207                      17,536        17,404
==========================  ============  ============  ============  ============

In scan-06c the far end of chain 17 sat 443 um from its pin (``u_bist.expected[7]``)
and kept only 98.5 ps. In scan-06d chain 16 runs from ``u_fabric_reset_sync.first_stage_n``
to ``u_bus_slave.hresp`` and chain 17 from ``u_bus_slave.hrdata[12]`` to
``u_bus_slave.hrdata[24]``, all four within 17 um of the west edge.

The clock tree was built on scan-06d as well (``top-cts``, 28 s). Behind it the least
functional setup is +240.2 ps at SS and hold +44.3 ps at FF, shift setup +3,262.6 ps,
and the registers on port paths lie -26.4 to +18.3 ps from the mean clock arrival at SS.

Checks on scan-06d
------------------

* ``make check-floorplan``: 20 of 20 at both levels, with the new pin targets. The old
  layout (scan-06a) fails ``pin_edges`` with 35 scan pins off the west edge.
* ``make check-placed``: the tile passes, the top fails ``supply_pins`` (1,706 pins of
  the scan enable tree's buffers on no supply net) and both grid checks, as scan-06a
  does. Its constraints pass in all four modes with no unconstrained endpoint.
* ``signoff run signoff/desna_sch.toml --early build/desna_sch/place.def``: placement,
  constrained (26 items), exceptions (3) and sdc (29) pass, with 14 exceptions as on
  scan-06a, and 31,994 timed endpoints against 32,058.
* Scan shift (run scan-07, ``make scan-shift-top`` on the placed tile's netlist and
  scan-06d): all 18 chains trace and pass load and unload from both start states, with
  the same lengths (2,050, 2,051, 1,701 and 1,701) and parities as before. 67 captured
  bits follow the start state with the SRAMs free, none with them held.
* Both tracers fail on a copy of scan-06d whose chain 0 gate takes ``scan_en`` in place
  of ``test_mode``. The bench's new check fails (``a tile chain's scan_out moved outside
  test mode``) on RTL whose gate lets ``scan_out`` high outside test mode, and the bench
  passes all 12 runs on the real RTL.
* The reset check passes, and so does the equivalence of the placed tile with its RTL,
  whose layout these changes leave as it was.

Not checked: routing, extraction, flat timing, the ECO and any sign-off check that needs
the routed top, including the equivalence of the top's netlist with its RTL. The tile
was placed, not routed, so the views and the scan shift used the tile's placement.
