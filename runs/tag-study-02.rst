Run tag-study-02: gap closing against unbounded tags
====================================================

Run tag-study-01 showed that shares stay near those of unbounded tags only when the
gaps between groups of tags are closed across the whole switch, and that the tags then
span up to 5,181, more than half of a 14-bit range. This run judges the rule that the
specification now carries (section "Tags and virtual time"): 14-bit leads compared as
plain numbers and held at 0 and 16,383, and at each commit the lowest occupied bin of
256 with two or more empty bins below it, above the bin of the step, pulled
down to one empty bin. The map counts every lead of the slot and every pending update,
so the closed bins never hold a lead.

The unbounded tags that every rule is judged against follow the requirements: a
service makes a tag the larger of the tag and the virtual time, plus the increment.
Run tag-study-01 added the increment to the tag alone, which is why some of its figures
differ slightly below (design review finding 78).

The slot model ``model/tag_study.cpp`` runs this rule as ``closing 14 256``, with the
same slots, trees, ranks and two-slot tag loop as the other rules::

   g++ -O2 -o build/tag_study model/tag_study.cpp
   build/tag_study case closing 14 256
   build/tag_study waits closing 14 256
   build/tag_study random closing 14 256 CONFIGS VOQS PORTS LIMITED

The case of design review finding 74 (grants of the 2,400 slots from the 600th):

===============  =======  =======  ========  =========
Rule             (1,7)    (4,7)    (4,20)    (10,20)
===============  =======  =======  ========  =========
unbounded        1,200    1,200    1,200     1,200
serial, W = 10   1,199    1,201    854       1,546
serial, W = 14   1,203    1,197    1,203     1,197
closing, W = 14  1,200    1,200    1,200     1,200
===============  =======  =======  ========  =========

With closing, the tags of this case spread over at most 1,271, no service update was
held at 16,383, and 1,502 commits held a backlogged lead at 0.

Random sustained traffic
------------------------

Families A, B and C are those of run tag-study-01. D has 100 VOQs over 32 ports and G
256, with one VOQ in four fed at random and the rest never empty, E has 300 that never
empty, and F 600 with one in four fed at random (10 sets of VOQs for E and F, 20 for the
others). Figures are the mean distance of a VOQ's share from its share under unbounded
tags, in ports, and the largest distance among VOQs that hold more than 5% of a port,
relative to that share. The first row moves only the rotating pointer by one slot,
which is as close as tie order alone lets two runs of unbounded tags agree.

====================  ==============  ==============  ==============  ==============
Rule                  A               B               C               D
====================  ==============  ==============  ==============  ==============
unbounded, pointer    0.0015, 0.93    0.0000, 0.01    0.0004, 0.15    0.0009, 0.12
one slot on
serial, W = 10        0.0505, 6.22    0.0030, 0.21    0.0294, 6.37    0.0426, 4.79
serial, W = 14        0.0391, 5.10    0.0013, 0.16    0.0211, 4.77    0.0382, 5.69
closing, W = 14       0.0028, 0.95    0.0001, 0.05    0.0009, 0.12    0.0016, 0.26
====================  ==============  ==============  ==============  ==============

====================  ==============  ==============  ==============
Rule                  E               F               G
====================  ==============  ==============  ==============
unbounded, pointer    0.0010, 0.11    0.0005, 0.08    0.0010, 0.18
one slot on
serial, W = 10        0.0275, 3.79    0.0132, 1.79    0.0280, 3.76
serial, W = 14        0.0202, 3.14    0.0064, 2.48    0.0232, 3.36
closing, W = 14       0.0030, 0.81    0.0011, 0.42    0.0038, 1.66
====================  ==============  ==============  ==============

Closing keeps every family within 0.004 of a port of unbounded tags on average, and
within about twice the distance that tie order alone makes, where the serial rule of
10 bits lies 0.003 to 0.05 away. The ends of the range are reached as follows:

======  ====================  ====================  ============================
Family  largest spread        updates held at       commits that held a
        of backlogged leads   16,383                backlogged lead at 0
======  ====================  ====================  ============================
A       9,702                 0                     7,627
B       6,559                 0                     11,360
C       8,352                 0                     10,874
D       16,382                8,925                 27,748
E       16,382                36,838                67,663
F       14,703                0                     265,103
G       16,382                165,352               100,171
======  ====================  ====================  ============================

With 100 or more VOQs that never empty, leads reach 16,383 (findings 75 and 79). The
VOQ of G whose share moved by 1.66 of itself is one of those held there.

Waits
-----

In the case of finding 71, inputs 0 and 1 send to output 0 at increments 1 and 2,
inputs 2 and 3 to output 1 at 128 and 255, and input 4 sends one cell at increment 32
to output 0 every 100 slots:

===============  ======================================  ============
Rule             cells that waited more than 100 slots   longest wait
===============  ======================================  ============
unbounded        0 of 100                                3
serial, W = 10   3 of 100                                677
serial, W = 14   2 of the first 5                        2,093
closing, W = 14  0 of 100                                4
===============  ======================================  ============

A cell of input 4 starts at G, and with closing the VOQs of output 0 that trail G wait
there at lead 0 and tie with it, so it waits at most a slot longer than with unbounded
tags.

Not run: the bench and any layout, which follow the RTL.
