Run bench-01: the bench of the serial tags against the RTL before them
======================================================================

The bench with the serial-number tag rule and its four new parts (``shares``,
``bus_first``, ``defaults`` and ``config_reset``) was run on the RTL of commit e3cf4b0,
before the repairs, to see that each new part fails there.

The RTL of commit e3cf4b0 still saturates its leads at 0 and ``2^W - 1`` and compares
keys as plain numbers, so the model disagrees with it as soon as a backlogged lead
would wrap. That happens in the second slot of any run with competing traffic, since a
VOQ served on a lead of 0 reads ``2^W - 1`` in the next slot. In the bench run of the
sign-off on that RTL (Verilator), ``idle`` and ``single`` pass and the other ten fail:

==============  ===============================================================
Run             First failure
==============  ===============================================================
full, load30,   slot 2, grants differ from the model
fabric_reset
random          slot 3, grants differ
weights         slot 5, grants differ
bus_reset       slot 9, grants differ
bist            slot 13 after the first BIST run, grants differ
same_word       slot 67, grants differ
wrap            slot 137, grants differ
config          increment 256 answered OKAY, expected ERROR
==============  ===============================================================

The four new parts were also run alone on that RTL, in the simulator and in Verilator:

==============  ===============================================================
Part            Result
==============  ===============================================================
shares          slot 20, grants differ; with the earlier model, which follows
                that RTL slot by slot, the pairs share 224:226 and 226:224
bus_first       both writes answered OKAY with no wait state and read back as 1,
                the ID read returns 0x00000000; the writes after fabric resets
                pass (refused up to 261 cycles after the release, taken at 262)
defaults        STATUS reads 0x00000003 after the fabric reset, and 0x00000001
                after each bus reset and after the sweep that ended in one
config_reset    every access refused and read back at its default, but
                ``single_request`` in ``sch_config`` fails for each of the 16
                writes to tiles 4 to 7 in the simulator, and Verilator stops at
                the first of them (tile 4, an increment write in phase 1)
==============  ===============================================================

What each part shows past its first failure was read from a copy of the bench whose
checks print and carry on. Such copies are for looking only and are not kept.

With every comparison and check of the bench made non-fatal, which only serves to
measure, the twelve runs with their new parts took 50 s in Verilator one after
another on one core, against 42 s before. ``shares`` adds about 3 s and
``config_reset`` about 3.4 s.
