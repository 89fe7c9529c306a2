Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and again once the tag arithmetic, the resets and the
tile clock gate had changed. Each row is a fault that a worked case showed, with the
fix that the specification now carries and the run that covers it. Runs named
``test=...`` are runs of the top-level testbench (:doc:`verification`).

First review of the plan
------------------------

===  ==========================================  ========  ==============================================  ==============================
#    Failing case                                Severity  Fix                                             Covered by
===  ==========================================  ========  ==============================================  ==============================
1    The kit's SRAM model ORs every write into   serious   Our own plain-write model, named as the macro's  ``test=same_word``,
     the old word, so a count of 2 decremented             model in both sign-off configurations            ``test=bist``, gate-level runs
     to 1 reads back 3                                                                                      of sign-off
2    Tags compared as offsets from G leave only  serious   Leads over the input's virtual time, no wrap     ``test=wrap``
     half the range: an uncontested VOQ runs               at all (see row 20)
     2048 ahead after 67 slots and the compare
     inverts
3    A stopped tile freezes virtual time and     serious   Leads are relative to the tile's own virtual     ``test=sleep``
     the pointer, and wakes 1500 slots behind              times, and the pointer is broadcast
4    A synchronous reset cannot pass a closed    serious   Reset opens every tile gate, and each tile's     four-state simulation,
     tile gate                                             reset register sits at the top on the ungated   ``test=fabric_reset``
                                                           clock
5    Back-to-back service loses an increment     serious   The update of slot n is formed in slot n+1      ``test=weights``
     (shares 38, 25, 32, 4.5% for 32, 32, 32, 4)           from the visible tag, which already holds slot
                                                           n-1's update. One pending entry per input is
                                                           enough in this schedule
6    An arrival reached the tile after its keys  serious   Arrivals are applied in cycle 1 and requests     every run (arrival-to-grant
     were formed                                           start in cycle 2                                 slot compared with the model)
7    The accept tree does not fit one cycle      serious   Source-only registering, accept over two         placed tile timing at SS
                                                           cycles with a register halfway
8    The reduction's first cycle carried only    serious   Pair and quad nodes in the first cycle, root     placed top timing at SS
     wire                                                  in the second
9    The busiest band cut holds 1,060 wires      serious   Each quad node sits with the pair node nearer    top global-route overflow
                                                           the centre
10   The top's own logic is larger than planned  serious   Source-only registering, counted at the first   first synthesis
                                                           synthesis
11   The SRAM wrapper strip lacks taps, straps   minor     Taps on every row, an M5 strap pair and room     early tap check, hold at FF
     and hold room                                         for hold buffers in the strip
12   The tile is about 9% larger than planned    minor     Outline from the first synthesis                 first synthesis
13   One shared pointer lines every output up    minor     Output j starts at ``p + j``, input i at         ``test=full``
     on one input                                          ``p + i``
14   A class word is read before its previous    minor     Fixed access order and forwarding in the tile    ``test=same_word``
     write lands
15   A bus reset with a tile access outstanding  minor     The slave drains an outstanding tile request     ``test=bus_reset``
     returns stale data                                    before it takes another
16   BIST in mid-traffic corrupts counts         minor     BIST starts only while the scheduler is in       ``test=bist``
                                                           reset
17   An increment or quantum of zero starves     minor     ERROR response                                   ``test=config``
     or wastes grants
18   A fabric reset silently restores default    minor     ``STATUS.defaults``                             ``test=fabric_reset``
     weights
===  ==========================================  ========  ==============================================  ==============================

Second review of the plan
-------------------------

===  ==========================================  ========  ==============================================  ==============================
#    Failing case                                Severity  Fix                                             Covered by
===  ==========================================  ========  ==============================================  ==============================
19   A VOQ idle for more than half the tag       serious   Leads saturate at 0 every slot, so a VOQ that    ``test=sleep``, ``test=wrap``
     range reads as far ahead and starves                  waited starts at its input's virtual time
20   Saturating new tags at ``V + 2^(W-2)``      serious   No upper saturation. Virtual time steps to the   ``test=weights`` (2:1 for
     turns 2:1 weights into 1:1 for an input               served tag, so a served lead ends within one     increments 32 and 64 against
     alone                                                 increment. Increments below ``2^(W-1)`` keep     the model's unbounded tags)
                                                           every lead below ``2^W``
21   The tile clock stops with a cell still      serious   ``tile_busy`` from the tile keeps its gate       ``test=sleep`` (two cells of
     queued after its last arrival                         open while anything is queued, pending or        tile 0 to output 5)
                                                           non-zero
22   An asynchronously asserted reset reaches    serious   Both edges of both resets pass a two-flop        ``test=bus_reset`` at several
     some flops of the configuration bus one               synchronizer, so reset is a timed signal         phases, func-mode timing
     cycle before others and writes a wrong
     weight
23   The backlog count had no stated limit, so   minor     ``25 - W`` bits, saturating, sticky              ``test=same_word``
     cells could be forgotten                              ``STATUS.overflow``, limit stated to ingress
24   The sweep could run while BIST still drove  minor     The scheduler reset is held until BIST is       ``test=bist``
     the SRAMs, and scan could leave the slave             idle. Leaving ``test_mode`` needs both resets
     or the engine running
===  ==========================================  ========  ==============================================  ==============================
