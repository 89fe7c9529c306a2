Runs tile-38 and tile-39: the tile with 14-bit leads and gap closing
======================================================================

The first layout of the tile with 14-bit leads, the bin map and the closing copies
(commit c0672ea) took the outline that the floorplan now derives from the netlist
instead of the held one: 4,951.0 um2 of synthesized cells and 365.4 um2 of scan flops at
57.77% of an 83.538 x 110.160 um core (1.319:1), a die of 85.698 x 112.320 um, 9,625 um2.

Two faults came out of tile-38:

* The map gate's enable missed setup at SS by 28.6 ps in the flow's final report and by
  21.1 ps at sign-off (``signoff run signoff/sch_tile.toml --only slack``, the one failing
  end of 10,130). The path ran from the ``slot_phase`` pins, which the budget gives
  300 ps outside, through the phase decode that selects the leads, the bin decoders and
  the test for a new bin into the ICG. The scan now steps through a one-hot register
  loaded at the commit, so the cone starts at a flop (commit d8aaf8e).
* The views stopped on an M2 shape that ended 36 nm below the north edge, at
  x = 35.6 to 52.3 um, where the slot group's 76 new pins sit. The router had taken the
  last M2 track to reach them, and the top's rail along that edge would short to it. The
  pre-route hook now keeps M1 and M2 wires out of strips 37 to 200 nm from the north and
  south edges (commit 06daba9).

Tile-39 has both fixes:

=========================================  ==============  ==============
Figure                                     tile-38         tile-39
=========================================  ==============  ==============
flow final setup, SS func (ps)             -28.6           -18.1
flow final hold, FF func (ps)              +4.3            +1.1
sign-off setup, SS (ps)                    -21.1           +16.9
sign-off hold, FF (ps)                     +4.1            +0.3
cells placed and routed                    44,446          44,052
clock buffers                              591             453
flop clock arrival at SS, mean (ps)        301.3           303.9
utilization routed                         63.9%           64.0%
views                                      failed          written
=========================================  ==============  ==============

The flow's final report puts the ``acc_valid`` outputs 16 to 18 ps short in tile-39,
where the sign-off run, with its own extraction and port budgets, passes them. Hold at
FF is only 0.3 ps over at sign-off, against the 10 ps the flow repairs to, which leaves
the tile's ends little room for the 4 to 6 ps that flat timing has cost them before.
