Run tag-study-01: tag rules against unbounded tags
==================================================

The serial-number tags lose weighted shares once the tags that meet at one output or one
input lie half the range apart. In the case below, inputs 1 and 10 send to outputs 7 and
20 in every slot and input 4 to outputs 7 and 20 in turn, with increments 255 at (1,7),
32 at (4,7) and 128 at (4,20) and (10,20). Weighted max-min fairness gives each VOQ half
a port, and so do unbounded tags. We looked for a W-bit rule that keeps the shares of
unbounded tags, in this case and in random traffic, before changing the RTL.

The slot model ``model/tag_study.cpp`` follows the specification's matching slot by
slot: services of the previous slot's grants, arrivals, three iterations over binary
trees in index order with the rotating rank, the step of G, and tag updates visible two
slots after their grant. It runs the specification's W-bit rule and variants of it beside
unbounded tags compared as plain numbers. For the case it counts the grants of the 2,400
slots from the 600th::

   build/tag_study case unbounded     (1,7) 1200  (4,7) 1200  (4,20) 1200  (10,20) 1200
   build/tag_study case serial        (1,7) 1199  (4,7) 1201  (4,20)  854  (10,20) 1546
   build/tag_study case output_cap    (1,7) 1200  (4,7) 1200  (4,20) 1200  (10,20) 1200

Random traffic
--------------

Each family has 20 sets of VOQs at random, with increments from 1 to 255, counted over
4,000 slots after 1,000 of warm-up. In family A, 40 VOQs over 12 ports never empty. In
families B (12 VOQs over all 32 ports) and C (24 VOQs over 16 ports) one VOQ in four
receives random arrivals at 5 to 30% of a slot and the rest never empty. The figures
are the mean distance of a VOQ's share from its share under unbounded tags, in ports,
and the largest distance among VOQs that hold more than 5% of a port, relative to that
share. The first row moves only the rotating pointer by one slot, which shows how much
the unbounded shares depend on tie order alone. A typical VOQ of family A holds 0.3 of
a port.

================================  =================  =================  =================
Rule                              A                  B                  C
================================  =================  =================  =================
unbounded, pointer one slot on    0.0013, 0.33       0.0000, 0.01       0.0003, 0.06
serial, W = 10                    0.0504, 5.10       0.0031, 0.21       0.0294, 6.37
serial, W = 14                    0.0389, 4.15       0.0013, 0.16       0.0210, 4.79
serial, W = 10, lead held within  0.0433, 3.79       0.0111, 0.79       0.0288, 4.31
256 of the output's smallest key
gaps closed to 32                 0.0306, 3.42       0.0300, 3.91       0.0404, 1.49
gaps closed to 128                0.0103, 1.80       0.0086, 1.64       0.0122, 0.58
gaps closed to 256                0.0052, 0.98       0.0033, 0.62       0.0045, 0.23
gaps closed to 1,024              0.0012, 0.37       0.0000, 0.01       0.0011, 0.11
================================  =================  =================  =================

The last four rows keep unbounded tags and, after every commit, close each gap wider than
the given width between neighbouring backlogged tags across the whole switch. That keeps
every comparison's order and every difference inside a group, and it is the least range
that any W-bit rule could work in. The largest spread of backlogged tags that it left
was:

=================  =========  =========  =========
Gaps closed to     A          B          C
=================  =========  =========  =========
32                 936        352        615
128                2,854      1,261      2,007
256                5,181      2,477      3,479
1,024              16,489     9,358      11,826
=================  =========  =========  =========

Findings
--------

Holding a served VOQ's lead near its output's smallest key, the fix sketched in the
review of the serial tags, mends the case above but not random traffic, and family B
does worse with it than without. The order breaks at the inputs as well, where tags of
different outputs meet. Unbounded shares within a few percent of a share need every gap
between groups of tags closed, across the whole switch, to 256 or more, and then the
tags span up to 5,181, which needs a 14-bit serial lead. A 10-bit lead cannot hold that
spread at any width of gap: closed to 32, the tags still spread over 936, and shares move
by 0.03 to 0.04 of a port. A wider tag without the gaps closed helps little.

The tile was synthesized with 14-bit tags and nothing else changed (commit 3c78ae9 with
``TAG_WIDTH = 14``): 36,845 cells and 4,692 um2 against 29,453 and 3,729 at W = 10, and
the clock missed by 53 ps before placement. With scan flops at 58% that needs a die of
about 9,100 um2, against the tile's limit of 7,300. Closing the gaps comes on top: every
lead would need its own compare against a threshold and a second subtrahend, and the
top would need to know where the gaps are. The RTL was left as it was.

Not run: the bench, since no RTL changed, and any layout of the 14-bit tile.
