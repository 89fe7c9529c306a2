Runs tile-36 and top-67: serial tags, the bus reset mend and the scan gates laid out
====================================================================================

These runs lay out the RTL of the serial-number tag arithmetic, the bus slave's sample of
``hresetn`` and the gates of the tiles' scan chains, each level through its ECO, on cores
0 to 8 at 8 threads. Slack is in ps, setup at SS and hold at FF, from the flow's final
reports and, where named, from ``signoff run --only slack,electrical``.

Tile
----

The serial comparison itself costs little, but synthesis drew the tile at 3,728.0 um2 of
cells and 298.7 of scan, 58.62% of the held outline, over the 58.5% at which the
floorplan kept it. Run tile-36a therefore grew one site and one rail pair, to 75.276 by
97.740 um, 7,357 um2, past the tile's 7,300 um2 limit. Three other wordings of the same
comparison drew 3,726 to 4,036 um2, none under the bound, so the floorplan now keeps the
outline up to 58.7% (run tile-36b: 74.844 by 96.660 um, 7,234 um2).

The top had closed on tile-36a, whose flops arrive at 298.5 ps on the mean. The held
tile arrived at 300.8 ps, and on it the top's tree put the quad registers 70 ps later
(insertion 675.7 ps on the mean against 600.8), the tree step read -45.7 ps of hold, and
the ECO stopped when its hold repair ran out of buffers (RSZ-0060). A root delay of
302 ps (tile-36c, 297.2 ps) stopped in the same way, and 300 ps (tile-36d, 295.8 ps) gave
a tree like top-67a's. The root target is now 300 ps.

==========  =========  ==========  ========  =========  =========================
Run         Root (ps)  Flop mean   Setup     Hold (FF)  Die
==========  =========  ==========  ========  =========  =========================
tile-36a    304        298.5       -6.6      +3.3       75.3 x 97.7 (7,357 um2)
tile-36b    304        300.8       -5.4      +2.2       74.8 x 96.7 (7,234 um2)
tile-36c    302        297.2       \-        +6.0       74.8 x 96.7
tile-36d    300        295.8       -6.9      +4.5       74.8 x 96.7
==========  =========  ==========  ========  =========  =========================

Sign-off's slack and electrical checks passed on tile-36a, at +28.8 ps setup and +3.2 ps hold.

Top
---

=========  ============  ============  ========  =========  ===============================
Run        Tile          Tree (SS)     Setup     Hold (FF)  Result
=========  ============  ============  ========  =========  ===============================
top-67a    tile-36a      600.8 mean    -1.5      +18.1      sign-off -0.6 ps setup
top-67b    tile-36a      as top-67a    -1.5      +18.1      ECO valuing slack 20 times area:
                                                            no change, withdrawn
top-67c    tile-36b      675.7 mean    \-        \-         ECO out of hold buffers
top-67e    tile-36c      638.8 mean    \-        \-         ECO out of hold buffers
top-67d    tile-36d      610.1 mean    -3.5      +17.7      sign-off -2.6 ps setup
top-68     tile-36d      607.8 mean    \-        \-         slave without write data in its
                                                            state; -98.2 ps before the ECO,
                                                            router markers left
top-69     tile-36d      610.1 mean    -3.1      +17.8      ECO on top-67d with the bus
                                                            inputs 15 ps tighter; sign-off
                                                            slack +5.0 ps
=========  ============  ============  ========  =========  ===============================

Both tops that reached sign-off failed it on one path alone, from the write data into the
bus slave's state register::

   setup/func/SS  -0.002586 ns, hwdata[19] to u_bus_slave.state[2]$_DFFE_PP_/D;
                  1 of 10170 endpoints miss

The flow read the same path at +1.9 and +5.0 ps. The input budget counts from the mean
clock arrival of the registers, and the slave's registers arrive 97 ps before it, so
every bus input starts late, and the write value's check (zero on 24 bits, non-zero on
the field) then decides between REQUEST and ERROR in the state register. Sizing in the
ECO, with slack valued at 20 times the area, found nothing more (top-67b).

A slave that sent a refused value on as REQUEST with ``hresp`` set, so that the write
data reached ``hresp`` alone, passed all 12 bench runs, but its top (run top-68, clean
clone) came out of the tree at -28.9 ps and of routing at -98.2 ps before the ECO, at the
west end's outputs (``bist_done``, ``xbar_input[1]``), and the ECO's second pass left 12
router markers in one spot of the north band, which three calls of the router brought
only to 8. That slave was withdrawn and the RTL of top-67d restored. Two changes to the
ECO stay: a routing call that leaves markers is followed by up to two more, after the
wires of the named nets are taken away, and the ECO times the AHB-Lite inputs 15 ps
tighter than their budgets. On the routed database of top-67d that ECO gave run top-69:
flow -3.1 ps setup and +17.8 ps hold, and sign-off's slack and electrical checks passed
(setup +5.0 ps at SS, hold +10.4 ps at FF). The clean clone of the sign-off run drew the
same final DEF (compared with ``cmp``).

Everything else passed on both: electrical 19 of 19, setup at TT and FF, hold at every
corner (+9.7 and +10.3 ps at FF), and the quad registers, which the flow read at -3.5 ps on top-67d, positive at sign-off.
The top's synthesized cells rose from 23,502 to 28,766 with the serial compare of the
224 reduction nodes, and the placed top has 59,141 cells on top-67a.

The whole sign-off, the own checks and power were run on top-69 only (*Run signoff-04*).
