Runs top-44 and top-45: hold on the bus inputs' branches
========================================================

Release 1.1 (run flat-12, tile-12b and top-42) missed hold in flat timing at FF by
3.0 ps on five ends, from ``hsel`` and ``haddr[16]`` into the bus slave's read data
register (``hrdata[15]``, ``[10]``, ``[3]``, ``[9]``, ``[13]``), in every mode, while the
top's own sign-off run passed hold at FF with +10.4 ps. These runs find where the top's
ECO lost those ends and try a fix on the same layouts. Both start from the filled
database of release 1.1 (the tile of tile-12b and its views, the top routed as top-42)
and redo only the ECO and the final stage, at 8 threads on cores 0 to 7.

What the ECO saw
----------------

A session of the router loaded the top of release 1.1 as the ECO loads it (both
corners, the ECO's last extraction, the flow's constraints) and read the ends' slack
and their worst hold paths (``find_timing_paths -path_delay min``), and
``mean_clock_arrival clk`` at each corner. A session of the flat netlists at FF, loaded
as ``make flat-timing`` loads them, read the whole design's mean. The scripts of both
sessions were not kept; the figures are these:

=====================================================  ============  ============
Figure (FF unless named)                               top alone     flat
=====================================================  ============  ============
mean register clock arrival, midway early to late      342.7 ps      323.0 ps
the tiles' registers, early, mean of the 8 tiles       (views)       298.4 ps
``hrdata[15]`` hold slack                              +18.1 ps      -3.0 ps
``hrdata[10]`` hold slack                              +18.7 ps      -2.4 ps
``hrdata[15]`` setup slack at its data input (SS)      +40.8 ps
setup slack at the branch's AND4 input (SS)            +182.7 ps
=====================================================  ============  ============

So flat timing reads these input paths about 21 ps worse than the top alone, as the
ECO's settings expect (``eco.mk``: 35 ps kept at such ends). The ends were under that
margin in the top too, but the ECO buffered an end only at its own data input and only
where that had 75 ps of setup slack. These registers' data inputs also take the returned
read data, a late path, so they had about 41 ps and were left out. The hold path runs
from the input buffer through the address decode (AND4, AOI21, OAI22) into the read
data multiplexer, and its pins ahead of the multiplexer have 120 to 190 ps of setup
slack to give.

The change
----------

``port_hold`` in ``flow/desna_sch/eco.tcl`` now places the buffers on the end's worst
hold path, at the input pin nearest the end whose setup slack is at least the ECO's
setup margin plus 50 ps (``delay_pin``): the end itself where it has that slack, as
before, else a pin further back on the input's branch. The port at the path's start and
cells held as built are passed over.

Run top-44 did this once for each end in each of the three passes. A read data register
has a branch for each decoded address bit, so each pass lifted only the worst branch:
380, 25 and 13 buffers, ``hrdata[15]`` at +19.5, +24.7 and +26.0 ps before each pass.
The flow's last setup slack was +0.1 ps at SS, and flat timing (run flat-14) met hold
at FF with +4.6 ps but setup at SS with only +1.4 ps (tile 7's request rank into
``u_match``).

Run top-45 reads the end's hold again after each branch and goes on to the next worst
branch, up to six an end in a pass. ``hrdata[15]`` took buffers on four branches in the
first pass (+19.5, +24.5, +26.8, +27.5 ps before each). The passes added 424, 1 and 0
buffers; 246 ends took 347 buffers at their own data input and 63 placements took 78
buffers further back. ECO figures (flow extraction, ps):

==============  =============  =============  ===========
Stage           setup SS       hold FF        cells
==============  =============  =============  ===========
before          +10.1          -0.1           55,074
routed 1        +2.7           +14.5          56,309
routed 2        +17.4          +17.7          56,332
routed 3        +21.8          +18.0          56,338
final           +17.5          +18.0          56,338
==============  =============  =============  ===========

Release 1.1's ECO ended at +5.0 ps and 56,257 cells (counts without fillers).

Results of top-45
-----------------

``signoff run signoff/desna_sch.toml --only timing`` on top-45 passed parasitics,
electrical, slack (54 of 54), corners, clocks, constrained, exceptions and sdc: setup
+23.2 ps at SS and hold +9.9 ps at FF (release 1.1: +23.3 and +10.4).

Flat timing of top-45 with the tile of tile-12b (run flat-15), in ps:

======  =====  ==========  =========  =========  ========
Corner  Mode   Setup WNS   Setup TNS  Hold WNS   Hold TNS
======  =====  ==========  =========  =========  ========
SS      func   +18.8       0          +18.4      0
SS      shift  +4,341.6    0          +18.4      0
SS      bist   +18.8       0          +18.4      0
FF      func   +203.7      0          +4.6       0
FF      shift  +4,620.7    0          +4.6       0
FF      bist   +203.7      0          +4.6       0
======  =====  ==========  =========  =========  ========

No net was left without parasitics. The eight worst setup ends at SS are each tile's
``acc_valid[25]`` (+18.8 ps), then two of the top's quad registers (+19.1 and +19.3 ps);
the ten worst hold ends at FF are scan inputs inside the tiles (+4.6 and +5.9 ps), the
figure of the tile's own sign-off run. The change was committed (b84f2c4) and release 1.2 rebuilt both levels
from it (``runs/release-1.2.rst``).
