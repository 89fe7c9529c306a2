Desna-SCH interface
===================

This document gives what is seen at the ports and registers of ``desna_sch`` and of
its tile ``sch_tile``, complete enough to verify from. The behaviour behind it is in
*Desna-SCH specification*. W is the tag width (14).

Top ports
---------

All ports are synchronous to ``clk`` except the two resets. Port i of a bus takes bits
``[5i+4:5i]`` of a 5-bit field and ``[2i+1:2i]`` of a class field.

=================  =====  ====  ==============================================================
Port               Dir    Bits  Function
=================  =====  ====  ==============================================================
clk                in     1     fabric clock, 900 MHz
rst_n              in     1     fabric reset, active low, asynchronous to ``clk``
hresetn            in     1     bus reset, active low, asynchronous to ``clk``
arr_valid          in     32    an arrival for input i in this slot
arr_output         in     160   its output
arr_class          in     64    its class
slot_sync          out    1     high in the cycle before each slot's cycle 0
gnt_valid          out    32    a grant for input i
gnt_output         out    160   the granted output
gnt_class          out    64    the class to send
xbar_valid         out    32    output j is connected in the coming cell time
xbar_input         out    160   the input connected to output j
xbar_load          out    1     high in the one cycle per slot in which grants and settings
                                are valid
hsel ... hwdata    in           AHB-Lite slave inputs (32-bit address and data)
hreadyout          out    1     AHB-Lite ready
hresp              out    1     AHB-Lite response (1 = ERROR)
hrdata             out    32    AHB-Lite read data
test_mode          in     1     test mode: opens every clock gate
scan_en            in     1     scan shift enable
scan_in            in     18    scan chain inputs (chains 2t and 2t+1 in tile t, 16 and 17 in
                                the top)
scan_out           out    18    scan chain outputs, 0 for chains 0 to 15 while ``test_mode`` is
                                low
bist_start         in     1     starts a BIST run on a rising edge (see below)
bist_done          out    1     the last BIST run has finished
bist_fail          out    1     the last BIST run found an error
=================  =====  ====  ==============================================================

Slot timing at the pins
-----------------------

Once ``STATUS.ready`` is set, ``slot_sync`` is high for one cycle every 16 cycles.
The cycle after it is cycle 0 of a slot. Arrivals are sampled in cycle 0 only: an
``arr_valid`` bit in any other cycle is ignored. In cycle 19 of slot n (cycle 3 of
slot n+1), ``xbar_load`` is high and ``gnt_*`` and ``xbar_*`` carry the result of
slot n's matching. In every other cycle ``gnt_valid``, ``xbar_valid`` and
``xbar_load`` are low. The outputs are registered, and the figures at the pins are:

================================  ======
Figure                            Cycles
================================  ======
slot boundary to grants           19
grant of slot n to grant of n+1   16
================================  ======

In one slot every input gets at most one grant and every output at most one
setting, and ``gnt_valid[i]`` with ``gnt_output[i] = j`` is given exactly when
``xbar_valid[j]`` with ``xbar_input[j] = i``. A grant is only ever given to a class
queue that holds a cell.

Ingress must not report an arrival to a class queue that already holds 1,023
cells. Such an arrival is dropped and sets ``STATUS.overflow`` for the tile.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``hsize`` = 2) to word-aligned addresses.
``htrans`` NONSEQ and SEQ start a transfer and IDLE and BUSY are answered OKAY with
no effect. Bursts are taken beat by beat, and ``hprot``, ``hburst`` and
``hmastlock`` are ignored. Address bits 31:17 must be 0.

===========  ==========  ======  ==================================================
Address      Name        Access  Contents
===========  ==========  ======  ==================================================
0x00000      ID          RO      ``0x4453_01WW``, where WW is the tag width (0x0E)
0x00004      STATUS      RO/W1C  see below
0x10000 up   queue       RW/RO   one word per class-queue field, see below
===========  ==========  ======  ==================================================

STATUS:

=====  =========  ======  ===============================================================
Bit    Name       Access  Meaning
=====  =========  ======  ===============================================================
0      ready      RO      the sweep has finished and slots are running
1      defaults   W1C     a sweep has restored the default quanta and increments: set at
                          the end of every sweep, also while ``hresetn`` holds the slave,
                          and cleared by a W1C or while ``rst_n`` and ``hresetn`` are both
                          low. ``hresetn`` alone leaves it as it is
2      bist_done  RO      as the pin
3      bist_fail  RO      as the pin
15:8   overflow   W1C     tile t dropped an arrival to a full class queue (bit 8 + t),
                          cleared by ``hresetn``, kept by ``rst_n``
23:16  awake      RO      tile t's clock gate was open in the cycle before the read's
                          address phase (bit 16 + t)
=====  =========  ======  ===============================================================

Bits 7:4 and 31:24 read 0.

The queue window addresses one field of one class queue:
``0x10000 + {input[4:0], output[4:0], class[1:0], field[1:0]} x 4``.

=====  =========  ======  =================================================================
Field  Name       Access  Contents
=====  =========  ======  =================================================================
0      quantum    RW      grants per turn, 1 to 15
1      increment  RW      the VOQ's tag increment, 1 to 255. The class bits are
                          ignored: a write sets all four class words, a read returns
                          class 0's.
2      count      RO      cells waiting
3      credit     RO      grants left in the current turn
=====  =========  ======  =================================================================

Read data is in bits ``[15:0]`` of ``hrdata``, with the upper bits 0.

Responses:

=====================================================================  ===========
Access                                                                 Response
=====================================================================  ===========
read of ID or STATUS, W1C write to STATUS                              OKAY, no wait
queue-window read or write once ``STATUS.ready`` is set                OKAY after
                                                                       wait states
write of 0 to a quantum, or of a value over 15                          ERROR
write of 0 to an increment, or of 256 or more                           ERROR
write to ID, count or credit, or to an unmapped address                ERROR
``hsize`` other than 2, or address bits 31:17 not 0                    ERROR
queue-window access while the scheduler is in reset or sweeping        ERROR
=====================================================================  ===========

ERROR is the usual two-cycle response. A refused write changes nothing. A
queue-window access waits until its tile's configuration slot comes round, which
takes at most 26 wait states for a quantum write or any read and at most 74 for
an increment write, and longer if the slave is still draining a request from before a bus
reset.

Where requests meet
-------------------

======================================================================  =======================================
Case                                                                    Outcome
======================================================================  =======================================
arrival and grant to one class queue in one slot                        the grant takes the old cell, the
                                                                        count ends unchanged
two grants to one VOQ in consecutive slots                              each adds its increment (see spec)
configuration write and a service to one word in a slot                 the service uses the old value
configuration read and a service or arrival in a slot                   the read returns the value after both
increment write while the VOQ is served                                 each service uses the increment its
                                                                        own class word holds at that time
two AHB-Lite transfers                                                  in order, one tile request at a time
``bist_start`` while the scheduler runs                                 no effect
``bist_start`` during a BIST run                                        no effect
``rst_n`` while a queue access waits                                    ERROR, nothing written, unless the
                                                                        tile had finished it, in which case
                                                                        it ends OKAY no later than the fifth
                                                                        cycle after ``rst_n`` falls
``hresetn`` while a queue access waits                                  an access whose data phase has begun
                                                                        completes in its tile, with no
                                                                        response, and the next queue access
                                                                        waits for it. An access that the
                                                                        slave still holds for a tile busy
                                                                        with a request from before an
                                                                        earlier bus reset is dropped, and
                                                                        one still in its address phase may
                                                                        or may not be carried out
W1C of ``STATUS.defaults`` in the cycle before the first ``slot_sync``  the bit stays set
arrival in a cycle other than cycle 0                                   ignored
arrival before ``STATUS.ready``                                         ignored
======================================================================  =======================================

Resets
------

Both resets are synchronized on both edges by two flip-flops, so their effect starts
three to four cycles after the pin changes, and one cycle later in the tiles, whose
reset passes one more register. *Desna-SCH specification* gives what each reset does.
The bus slave is the exception at the release of ``hresetn``, which AHB-Lite makes just
after a rising edge of ``clk``. Counting cycle r as the first cycle that begins with
``hresetn`` high, the slave takes a transfer whose address phase is in cycle r or later
as in any other cycle: an ID or STATUS read and a STATUS write complete in cycle r+1
without wait states, a refused access answers ERROR in cycles r+1 and r+2, and a
queue-window access holds ``hreadyout`` low from cycle r+1 until its tile has carried
it out. A transfer whose address phase is in a cycle that begins with ``hresetn`` low,
after a cycle that began so too, is not taken, and its data phase has ``hreadyout``
high and OKAY. After a reset that held ``hresetn`` low at two edges or more, that is
true of cycle r-1, so ``hreadyout`` is high in cycle r. After ``rst_n`` is released,
``STATUS.ready`` rises after the sweep (about 260 cycles), and the first ``slot_sync``
follows within 16 cycles.

Tile ports
----------

Each tile connects only to the top. Every output comes from a flip-flop. Bit group j
of a per-output bus belongs to output j, and k to the tile's input k (global input
``4 x tile_id + k``).

================  ======  ======  ===========================================================
Port              Dir     Bits    Function
================  ======  ======  ===========================================================
clk               in      1       gated clock from the top
rst_n             in      1       scheduler reset, synchronous, active low
tile_id           in      3       tile number, tied at the top
slot_phase        in      4       phase of the current cycle
slot_pointer      in      5       tie-break pointer of the slot in its iterations
slot_step         in      W       step of the virtual time, valid in phases 0 and 1
slot_close_bin    in      6       lowest bin c above the gap that the next commit closes,
                                  valid in phases 0 and 1
slot_close_drop   in      6       bins by which the commit lowers every lead in bin c or
                                  above, 0 for none, valid in phases 0 and 1
arr_valid         in      4       arrivals, valid in phase 1
arr_output        in      20
arr_class         in      8
req_valid         out     32      request to output j, valid in phases 3, 8, 13
req_key           out     32 x W  its key
req_rank          out     160     its rank at output j
win_valid         in      32      output j granted, valid in phases 5, 10, 15
win_input         in      160     the input it granted
acc_valid         out     32      output j accepted by one of this tile's inputs, valid in
                                  phases 7, 12, 1
bin_map           out     64      bin b holds a lead or a pending update of the tile, valid
                                  in phases 11 to 2. Bin 0 alone after reset and while the
                                  tile's clock is stopped
gnt_valid         out     4       grant of input k, valid in phase 2
gnt_output        out     20
gnt_class         out     8
mem0_*            both    74      SRAM of inputs 0 and 1: ce, we, addr[7:0], wdata[31:0] out,
                                  rdata[31:0] in
mem1_*            both    74      SRAM of inputs 2 and 3
cfg_valid         in      1       configuration request, one cycle
cfg_write         in      1
cfg_addr          in      14      ``{input[4:0], output[4:0], class[1:0], field[1:0]}``
cfg_wdata         in      16
cfg_done          out     1       the addressed tile has completed the request, one cycle
cfg_rdata         out     16      read data with ``cfg_done``, else 0
cfg_busy          out     1       a request is in progress in this tile
tile_busy         out     1       the tile needs its clock (see spec)
tile_ready        out     1       the sweep has finished
tile_overflow     out     1       one cycle when an arrival found its count full
test_mode         in      1
scan_en           in      1
scan_in           in      2       chains 2t and 2t+1
scan_out          out     2
================  ======  ======  ===========================================================
