Desna-SCH specification
=======================

Desna-SCH is the crossbar scheduler of the fabric chip. The fabric moves 128-byte
cells in slots of 16 cycles of the 900 MHz fabric clock, which gives 57.6 Gb/s per
port and a speedup of 1.15 for 50G ports. Every slot, ingress reports at most one
arrival per input, and the scheduler returns at most one grant per input to ingress
and one crossbar setting per output to the datapath. Between the two it keeps a
finish tag for every one of the 32 x 32 virtual output queues (VOQs) and runs three
request-grant-accept iterations.

Each input has 32 VOQs, and each VOQ has four class queues. Tags order the VOQs
against each other, and within a VOQ the classes share its grants by weighted round
robin. This is the layered scheme of *A Layered and Hybrid Fair Scheduling (LHFS)
Scheme for CICQ Switches* (section 2.2): timestamps between groups, round robin
inside them. Backlog follows the queue-length recursion of *Matrix Model for Input-queued
Crossbar Fabric and MM-LQF Scheduling Scheme* (section 2.5, theorem 1).

The design has two levels. The tile ``sch_tile`` serves four inputs and is placed
eight times. The top ``desna_sch`` holds the tiles, their 16 SRAMs and the logic
that joins them. *Desna-SCH interface* gives every port and register, and
*Physical design* the floorplan, budgets and power grid.

Clocks and modes
----------------

There is one clock, ``clk``, and the AHB-Lite port runs on it too. The only
asynchronous inputs are the two resets.

======  ======  ===========  ==============================================
Mode    Level   Period       What is timed
======  ======  ===========  ==============================================
func    both    1.111 ns     scheduling, AHB-Lite, SRAM access
shift   both    10 ns        scan shift (``scan_en`` and ``test_mode`` at 1)
bist    top     1.111 ns     BIST driving all 16 SRAMs (``test_mode`` at 0)
======  ======  ===========  ==============================================

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner,
with 35 ps of setup and 8 ps of hold uncertainty and 5% OCV derates.

The slot
--------

A slot is 16 cycles. We number the cycles of slot n from 0, where cycle 0 is the
cycle in which its arrivals are on the north pins, and we call the cycle number
modulo 16 the phase. ``slot_sync`` is high in phase 15, the cycle before cycle 0.
The work of one slot runs past its end into the next one, so consecutive slots
overlap, but only one matching is in the iteration logic at a time.

=============  =====  ================================================================
Cycle          Where  Step
=============  =====  ================================================================
0              top    arrivals captured at the north pins
1              tile   arrivals and the previous slot's services applied to the backlog
                      states, tag commit, class choice and grant of the previous slot
2, 7, 12       tile   request and local minimum per output over four inputs (R)
3, 8, 13       top    pair and quad nodes of the reduction, registered (T1)
4, 9, 14       top    root, matched-output mask, winner registered (T2)
5              top    root keys of the first iteration, smallest of each group of four
6              top    smallest key of the first iteration, step of G registered
5, 10, 15      tile   winner broadcast, grant match, first half of the accept tree (A1)
6, 11, 16      tile   second half of the accept tree, accept registered (A2)
7, 12, 17      top    accepted outputs gathered into the matched-output mask (M)
2 to 10        tile   bin map, 16 leads a cycle in 2 to 9, the pending updates in 10
11, 12         top    bin maps of the west and east tiles ORed, then both halves
13             top    gap search, the lowest bin c and the start a of its gap
14             top    drop ``c - a - 1``, and the tiles' copies of the closing and the step
16             tile   own copies of the step and the closing (cycle 0 of the next slot)
17             tile   class choice for the slot's grants, grants to the top (cycle 1
                      of the next slot)
18             top    grant and crossbar output registers loaded
19             pins   grants and crossbar settings valid, ``xbar_load`` high
18 to 22       tile   SRAM operations of the slot's services (cycles 2 to 6 of the next
                      slot)
33             tile   the slot's tag updates become visible (cycle 1 of slot n+2)
=============  =====  ================================================================

Slot n+1 applies its arrivals in cycle 17 and makes its first requests in cycle 18,
right after slot n's last accept. Grants and crossbar settings are at the pins 19
cycles after the slot begins, which is inside the bound of 26. The bench measures
both figures (``grant_latency_cycles`` and ``match_interval_cycles``).

An iteration takes five cycles: one in the tile for the request trees, two in the top
for the reduction over eight tiles, and two in the tile for the accept. Every
partition output comes straight from a flip-flop, and the receiving side may put
logic behind the port within its budget (*Physical design*). A third cycle in any of
these stages would not fit three iterations into a slot without a second matching in
flight.

Matching
--------

In each iteration every unmatched input requests every output for which it has a
backlogged VOQ. Every output that is not yet matched grants the request with the
smallest key, and every input that received grants and is not yet matched accepts
the grant with the smallest key. A request to an output that an earlier iteration
matched is simply not granted. Input and output are then matched for the rest of the
slot.

The key of VOQ (i, j) is its tag lead ``K[i][j]`` (see below), which is constant for
the whole slot. Ties are broken by rotating priority. With the pointer
``p = n mod 32`` of slot n:

* output j ranks input i at ``i xor ((p + j) mod 32)``,
* input i ranks output j at ``j xor ((p + i) mod 32)``,

and the lower rank wins between equal keys. Output j therefore puts input ``p + j``
first and input i puts output ``p + i`` first, so equal keys after reset do not line
every output up on one input, and a full set of equal keys is matched completely in
the first iteration. The exclusive-or, rather than a plain rotation, lets any two tied
requesters win equally often over 32 slots. With a rotation, the lower of two
neighbours would win 31 times out of 32. Slot 0 is the first slot after the
initialization sweep, which is the slot whose ``slot_sync`` is the first one after
reset.

A request is the pair (key, rank), compared as one plain number with the key in the
upper bits. That is ``W + 5`` bits (19 at W = 14). The root of each output's reduction
turns the winning rank back into the input number, ``i = rank xor ((p + j) mod 32)``,
and broadcasts it with a valid bit.

Tags and virtual time
---------------------

Each VOQ has a finish tag ``T[i][j]``, and the inputs share one virtual time ``G``.
Slot n sees the values ``G(n)`` and ``T[i][j](n)``, which are constant for the whole
slot. Written with unbounded numbers, the rules are:

* After slot n, ``G(n+1) = G(n) + s(n)`` with ``s(n) = max(1, m)``, where m is the
  smallest root key of the first iteration of slot n (m = 0 if no VOQ is
  backlogged). The virtual time thus advances every slot.
* A grant of slot n to VOQ (i, j) is turned into a new tag in slot n+1, as
  ``max(T[i][j](n+1), G(n+1)) + increment[i][j]``, the larger of the tag and the
  virtual time plus the increment. It becomes visible as ``T[i][j](n+2)``. Tags
  seen by slot n+2 thus reflect the grants of slot n.
* A VOQ that was not backlogged in slot n starts slot n+1 from
  ``max(T, G(n+1))``, with T including the update of a grant if one commits. This is
  equation 2 of the LHFS paper (section 2.2.1) for a queue that was empty.
* G and every tag start at 0 after a fabric reset.

The smallest root key of slot n is taken over the results of the 32 reductions in
the first iteration, in which every backlogged VOQ requests. The top registers the
root keys in cycle 4, reduces them in cycles 5 and 6, and sends the step ``s`` to the
tiles in cycle 14 for the next commit.

A VOQ that was served in slot n can win again in slot n+1 on its old tag. Its update
for slot n+1 then starts from the tag that slot n's grant produced, which by then is
visible, so back-to-back services each add their increment.

Leads
~~~~~

The hardware never holds G or T. It holds the lead ``K[i][j] = T[i][j] - G`` of every
VOQ as a plain number of W = 14 bits, from 0 to 16,383, and the lead is the key. Keys
are compared as plain numbers. At the tag commit in cycle 1 every lead drops by the
step s. A VOQ with a pending update P starts from P instead, which was formed in
cycles 4 and 5 of slot n+1, when the SRAM had returned the increment, as
``P = min(K + increment, 16383)`` from that slot's lead. K is never below 0, so P is
the rule's ``max(T, G) + increment`` as a lead. With ``B`` the lead or P, the new
lead is

``K' = max(0, B - s - d)``

for every VOQ, backlogged or not, where d is the drop of gap closing (below) and is 0
in most slots. An idle VOQ whose tag the virtual time has passed thus restarts from 0,
and one whose tag lies ahead keeps it.

Unbounded tags spread without limit, because G follows the smallest tag while VOQs
that are served at different rates run apart, and a VOQ alone on its output with
increment 255 gains up to 254 a slot. What decides grants is only the order of the
tags that meet at an output or an input, and the exact differences among tags that
lie near each other. Gap closing keeps both while it holds the leads in range.

Gap closing. A bin is a range of 256 leads, given by the lead's upper six bits, so
there are 64. In slot n, a bin is occupied when it holds the lead of any VOQ of the
slot or a pending update that commits at the slot's end. A VOQ's own lead still counts
when a pending update replaces it, which can only mark a bin too many. Bins up to the
one that holds the step s count as occupied. The top finds the lowest occupied bin c that has at least two empty bins
right below it. With bins a to c - 1 empty and bin a - 1 occupied, the commit drops
every B in bin c or above by ``d = (c - a - 1) x 256``, and d = 0 for the others. No
B lies in the closed bins, so closing keeps every order among the leads and every
difference on either side of the gap. One empty bin is left, so the leads on either
side stay more than 256 apart, which no increment can cross in one service. The gap
lies above the step, and so above m when m is 1 or more, so the step and the drop never
pull the same leads below 0. The gap is
closed in one commit, and the lowest one is taken, so a VOQ that runs ahead of all
others is pulled down in every slot in which it opens a gap.

For example, if the leads of a slot lie in bins 0, 1, 5 and 6 and s lies in bin 1,
bins 2 to 4 are empty, c is 5 and a is 2, so the leads of bins 5 and 6 drop by 512
more than the step and land in bins 3 and 4.

Limits. The leads depart from the unbounded tags in three ways:

* A backlogged VOQ whose tag G has passed is held at lead 0, where such VOQs tie and
  the rank decides. With unbounded tags they keep their order until served.
* Closing shortens the difference across a gap. A VOQ below the gap reaches the leads
  above it sooner than its unbounded tag would, and where two VOQs that meet at an
  input run apart in unbounded tags, closing keeps pulling the one ahead back.
* A lead that would pass 16,383 is held there. This happens once about 100 or more
  VOQs stay backlogged with increments spread over their range, because their leads
  then fill the range without two empty bins in a row.

Run tag-study-02 gives their cost against unbounded tags: the grants of the review's
cases, the waits of a queue that becomes backlogged, and the mean distance of shares in
random sustained traffic, which stays below 0.01 of a port in every family run.

Trees. Every comparison of two requests or grants is made by a node that has a left
and a right operand, and the right one wins when it is valid and comes before the
left one or the left one is invalid. The request of output j is reduced over the 32
inputs as a binary tree in input order (inputs ``2n`` and ``2n + 1`` first, in the tile,
then pairs of pairs, then the tiles as pairs, quads and the root at the top), and an
input's grants over the 32 outputs as a binary tree in output order. The order of
plain keys and ranks is total, so the result is the smallest request whatever the
shape.

Bounds. Increments lie between 1 and 255. Leads fall to 0 again within 16,383 slots
of the last backlog, since s is at least 1 and closing only speeds this. A tile
therefore stays awake for as many slots as its largest lead after its last cell.

A tile whose clock is stopped must not hold a non-zero lead, because G keeps moving
(see `Clock gating`_). Leads of zero stay right however long the tile sleeps, and the
tile's bin map then reads bin 0 alone, so a sleeping tile never holds a gap open.

Example. Input 0 alone has two VOQs backlogged to outputs 1 and 2, with
increments 32 and 64 and both leads at 0. Slot 0 grants output 1 and slot 1 grants
it again, because the first update is visible only in slot 2, where VOQ 1's tag lies
32 ahead of VOQ 2's. Slots 2 and 3 then grant output 2 in the same way. From then on
the input serves VOQ 1 twice for every service of VOQ 2, the 2:1 share of the
increments, with the two tags never more than 2 x 64 apart. The same holds for two
inputs that compete for one output with increments 32 and 64, whatever the other
ports carry. When input 9 is alone on output 9 with increment 1, its lead stays near
0 and G steps by 1 a slot. Inputs 3 and 5 at output 7 then climb away from G by about
32 a slot, and whenever two bins below their pair have emptied, closing pulls the
pair down. Their difference stays below 128, so no gap opens between them, and
output 7 keeps the 2:1 share.

The tag width W sets the range of the leads, and the increments of 1 to 255 set the
weight resolution. It was planned at 12 and may be 10 to 14. At W = 10 the range held
no more than about four groups of tags, so W is 14 (see `Sizes`_).

Class queues and weighted round robin
-------------------------------------

Every class queue (i, j, c) has a backlog state in flip-flops: empty, one or many.
The exact count lives in the class queue's SRAM word. A VOQ is backlogged when any of
its four class states is not empty.

Within a VOQ the classes share its grants by weighted round robin. Each VOQ has a
class pointer and a fresh bit in flip-flops, and each class word holds a quantum
(grants per turn, 1 to 15) and a credit. When slot n grants VOQ (i, j), the tile
chooses the class in cycle 1 of slot n+1:

1. The class c is the first class, counting up from the pointer and wrapping, whose
   state is not empty.
2. The service is fresh if the fresh bit is set or c differs from the pointer.
3. The new credit is ``(fresh ? quantum : credit) - 1``.
4. If the new credit is 0, or the class queue is now empty, the pointer moves to
   ``c + 1 mod 4`` and the fresh bit is set. Otherwise the pointer stays on c and the
   fresh bit is cleared.

After reset every class pointer is 0 and every fresh bit is set, because the sweep
leaves every credit at 0.

Steps 3 and 4 happen in the service's SRAM operation. The grant to ingress carries
the class c.

The backlog states change in cycle 1 for the previous slot's grants and this slot's
arrivals, in that order: a grant turns one into empty and leaves many as many, and an
arrival turns empty into one and one into many. The service's SRAM operation then
sets the served class from its exact count, counting this slot's arrival to the same
class queue if there is one, since that arrival's own SRAM operation comes later.
Only many can change there, to one or to many, so requests never depend on an SRAM
result. All of a slot's service operations finish before cycle 6, and the next class
choice is in cycle 1 of the following slot, so a class choice always sees settled
states, pointers and fresh bits.

Backlog seen by slot n+1 therefore reflects the grants of slot n and the arrivals of
slot n+1, which is the recursion ``L(n+1) = L(n) - M(n) + A(n+1)`` of the matrix
model (section 2.5).

Class-queue memory
------------------

Each tile has two SRAMs (``fakeram7_256x32``), one for its inputs 0 and 1 and one for
inputs 2 and 3. Word ``{input[0], output[4:0], class[1:0]}`` of an SRAM belongs to
class queue (input, output, class). The word layout is:

=============  ==============================  =======================================
Bits           Field                           Meaning
=============  ==============================  =======================================
31:27          reserved                        written 0
26:17          count (10 bits)                 cells waiting, saturates when full
16:13          credit (4 bits)                 grants left in the current turn
12:9           quantum (4 bits)                grants per turn, 1 to 15
8:0            increment (9 bits)              tag increment, 1 to 255
=============  ==============================  =======================================

All four class words of a VOQ hold the same increment. The count
limits each class queue to 1,023 cells, which is the ingress buffer's limit per class
queue and must be respected by ingress. An arrival to a full count leaves it full and
sets the tile's sticky overflow bit in ``STATUS``, because the cell would otherwise be
lost without trace.

Each SRAM has one port and does at most one access per cycle. Every access has its
fixed place in the slot, and an operation is a read, then a write three cycles later:

=====  ==================================  ======  =======
Order  Operation                           Read    Write
=====  ==================================  ======  =======
1      service of the first input          2       5
2      service of the second input         3       6
3      arrival of the first input          4       7
4      arrival of the second input         8       11
5      configuration access                9       12
=====  ==================================  ======  =======

Phases 0, 1, 10 and 13 to 15 are idle. The initialization sweep stops all of the
above and writes one word per cycle. Every operation sees the word as all earlier
operations left it. Where a word is read before an earlier operation's write to it
has landed, the tile forwards the newer value, so an arrival to a queue that was
served in the same slot counts on top of the service, and a configuration write
follows both. Read data is captured only in the cycle after a read, because the
SRAM's read data is unknown after a cycle without ``ce_in``, and the chip enable is
high only in cycles with an access.

The kit's simulation model of this SRAM ORs each write into the old word, while its
Liberty describes a plain write. We simulate with our own model of the macro (plain
write, unknown read data after a cycle without ``ce_in``), and both sign-off
configurations name it as the macro's model.

Configuration accesses
----------------------

The AHB-Lite slave at the top turns an access to the queue window into a request on
the configuration bus, which every tile sees. The tile that holds the input carries
it out in its configuration slot and answers with ``cfg_done``. A quantum write is
one read-modify-write. An increment write goes to all four class words of the VOQ,
one per slot, starting with class 0, and is done after the fourth. A service in
those slots uses the increment that its own class word holds at that moment.
Reads of count and credit return the value after the slot's service and arrival
operations. The slave holds ``hreadyout`` low until ``cfg_done``. Zero and
out-of-range values are refused by the slave with an ERROR response and never reach
a tile. *Desna-SCH interface* has the register map.

Initialization sweep
--------------------

SRAM contents survive both resets. When the scheduler leaves reset, and only once
the BIST engine is idle and has released the SRAMs, each tile writes all 256 words
of both SRAMs, one per cycle, with count 0, credit 0, the default quantum (1) and the
default increment (32). The sweep takes 256 cycles. When every tile has finished, the
top sets ``STATUS.ready`` and the sticky ``STATUS.defaults`` bit, and starts the slot
counter: ``slot_sync`` rises in phase 15 before slot 0. Until then arrivals are
ignored, grants and crossbar settings are invalid, and AHB-Lite accesses to the
queue window get an ERROR response.

Clock gating
------------

A register is clocked only in the cycles in which it can change. Clock gating has
three levels, the tile, the input row or stage, and the register group, and every gate
is an ICG cell behind the ``sch_clock_gate`` wrapper. Inside a tile every register sits
exactly two gates below the tile's clock pin, so that the clock tree reaches every
register through the same number of gates and needs no padding on the shallower
branches. Three rules hold for every gate:

* The reset of the gate's domain opens it, so that synchronous resets act. The
  scheduler's gates take the synchronized ``rst_n``, the bus slave's and the BIST
  engine's the synchronized ``hresetn``.
* ``test_mode`` is its test enable, so every flip-flop is clocked in scan shift and
  capture. ``test_mode`` is low in BIST, where the tiles are held in reset and every
  gate is open through its reset term.
* Its enable is formed from registers and from the slot phase, never from a value that
  its own registers hold only after the edge that it gates, and it reaches the ICG
  without a register in between. One enable also takes input pins, the arrival
  capture's (``arr_valid``, 500 ps input delay).
* A register that must take a new value in a cycle with its gate closed is a design
  error. Where a register group has a load condition of its own (a valid bit that
  clears, a state that holds), the module's assertions check that its next value equals
  its current one whenever the gate is closed. Data registers whose gate opens exactly
  on their load (request key and rank, accept group key and index) need no hold logic
  in front of them, since the closed gate holds them.

In the tables below, "phase p" is the cycle whose closing edge loads the register.
Phases count only while the slot counter runs (``tile_ready`` in the tile,
``STATUS.ready`` at the top).

Tile level
~~~~~~~~~~

The gate at each tile's clock pin sits at the top. Its enable is the OR of the
synchronized scheduler reset, the tile's own reset register (one cycle later, so that a
reset of a single cycle reaches a sleeping tile), the tile's registered ``tile_busy``,
an arrival for one of the tile's inputs in the top's capture register (so that the edge
that applies it in phase 1 runs), and a configuration request addressed to the tile.
Each term is a register output, and their OR drives the ICG directly.

``tile_busy`` is high while any class queue of the tile is backlogged, any lead is
non-zero, any pending update, SRAM operation or configuration request is
outstanding, the sweep runs, or any of its one-cycle outputs (request, accept,
grant, ``cfg_done``, ``tile_overflow``) is about to be valid. The
register takes the state that its edge creates, so an arrival or a configuration
request that the tile takes in a cycle keeps the gate open from the next cycle on,
after the top's one-cycle terms have gone. Its reset value is 1, because the sweep
is pending after reset and the tile must see its reset released. A
tile with no backlog thus keeps running until its leads have decayed to 0, at most
16,383 slots, and then stops. While stopped its outputs are all invalid and nothing
it holds needs to change, which is why the leads must have reached 0 first: the
virtual time of an idle input keeps advancing.

The top can stop the clock in any phase and start it again in any other, so no
sequence of the tile may be frozen part-way. ``tile_busy`` is therefore also high from
every commit that the tile sees to the end of its bin-map scan (phases 1 to 10), and a
tile stops at the earliest in phase 12, with no scan step held.

Input rows and VOQ groups
~~~~~~~~~~~~~~~~~~~~~~~~~

Each input row has a row gate on the tile's clock, and nine gates behind it. The row
gate opens at the tag commit (phase 1), in a cycle with an accept or a service result
for the row, and in the cycle after a grant, which covers every cycle in which a gate
behind it opens.

The match gate, behind the row gate, clocks the row's match, grant, service and
pending-update registers. It opens in a cycle with an accept for the row, at the commit
while the row is matched, holds a pending update or has an arrival, in a cycle with
a service result for the row, and in the cycle after a grant, which clears it. A row
without an arrival, a match, a service or an update is therefore not clocked.

The row's 32 VOQs sit in four groups of eight. Each group keeps two gates behind the
row gate: one for its leads, opened at the commit when the group has a non-zero lead
or a pending update (a lead of 0 stays 0), and one for its backlog states, class pointers and fresh bits,
opened by an arrival, a service or a service result that reaches one of the group's
VOQs.

Stage registers
~~~~~~~~~~~~~~~

The registers of the request, accept and memory stages load only in their phases, and
hold their value in every other cycle, so the trees behind them see constant data.
The request stage and each input's accept stage have a stage gate on the tile's clock,
with the valid gate's enable, and the valid gate and the key gates behind it.
Every other gate in the table, and the status gate of the sweep counter,
``tile_ready``, ``tile_busy`` and ``tile_overflow``, has a front gate on the tile's
clock with the same enable, which keeps its registers two gates deep:

=========================  ==============  ===============================================
Register group             Gate            Open in
=========================  ==============  ===============================================
request valid bits         one a tile      phases 2, 7, 12 when an input of the tile
                                           requests, and the cycle after each while a
                                           valid bit is set
request key and rank       one an output   phases 2, 7, 12, when that output has a
                                           request from the tile
accept group valid bits    one an input    phases 5, 10, 15 while the input is
                                           unmatched with a backlog or holds a group
                                           valid bit
accept group key, index    one a group of  phases 5, 10, 15, when the input is unmatched
                           four outputs    and a winner of the group names it
accept output valid bits   one a tile      phases 6, 11, 0 with an accept, and the
                                           cycle after each while a bit is set
rank offsets, pointer      one a tile      phase 1, and while the tile is not ready or not
                                           busy, so that a tile that wakes or leaves
                                           its sweep holds the current pointer
SRAM port registers        one a port      a cycle in which the chip enable is high
                                           or must be high in the next cycle, read
                                           data is captured, an arrival is latched
                                           (phase 1), or the sweep runs, and the
                                           cycle after the sweep's last write
configuration registers    one a tile      while ``cfg_valid`` is high, a request is
                                           held, or ``cfg_done`` is high
sweep counter,             one a tile      while the tile is not ready, and in a cycle
``tile_ready``,                            in which ``tile_busy`` or ``tile_overflow``
``tile_busy``,                             takes a new value
``tile_overflow``
bin map                    one a tile      phase 2, which starts the map afresh, and
                                           phases 3 to 10 only for a bin not yet in the
                                           map (front gate phases 1 to 10)
map scan step              one a tile      phases 1 to 10
step and closing copies    one a tile      phase 0
=========================  ==============  ===============================================

Key and rank of an output without a request keep their old value. The top reads them
only with the valid bit, as before. An input can be granted only an output that it
requested in the same iteration, and it requests only while it is unmatched with a
backlogged VOQ. Neither changes between the request and the grant phase, since a match
falls only at the commit and a service result moves a class queue only between one and
many cells, so the accept stage's enable can test them in the grant phase.

Top
~~~

The top's registers on the free clock are the slot counter with ``slot_sync`` and the
tiles' copies of phase and pointer, both reset synchronizers, the per-tile reset
registers, the bus slave's state, address-phase fields, read data, valid bits,
returned status bits and ``STATUS``, ``xbar_load`` and the two flops that sample
``bist_start``. The bus slave's other registers have gates of their own beside them,
with enables from the slave's registers only (no AHB pin): the write data (open in the
data phase), the fields held for the tiles (open at an issue), the centre stage's and
each tile stage's fields (open with a request for them), and the returned read data
(open in ``RESPONSE``). Each also opens during the bus reset, so the stages load in
every reset cycle as before. All other top registers sit
behind gates that open only in their load phases. The gates of the reduction, winner,
mask, root-key and result groups also close altogether while no tile was busy in the
cycle before (the OR of the tiles' busy bits is registered at the top), and open
from the scheduler reset until the cycle after every tile's reset register has released,
since the tiles and the top's stages clear one cycle after another:

=========================  ==============================================================
Register group             Open in
=========================  ==============================================================
arrival capture, one gate  phase 0 when an arrival for one of the tile's inputs is on the
a tile                     pins, and phase 1 while the register holds one, to clear it.
                           Output and class load with their own valid bit.
reduction nodes (T1)       phases 3, 8, 13, and the cycle after each, which clears the
                           nodes once the requests have gone
winners (T2)               phases 4, 9, 14, and the cycle after each
matched-output mask and    phases 7, 12, 1 (accepts), and phase 2, which clears the mask
settings
root keys and step         phases 4, 5 and 6 (the root keys are all ones outside phase 4,
                           so the later iterations leave them alone)
half and joined bin maps   phases 11 and 12 while a tile is busy or the stage holds a
                           valid map
gap search                 phase 13 while a tile is busy or a gap is held
closing copies             phase 14 while a tile is busy or a closing is held
step copies                phase 14 while a tile is busy
grant and crossbar         phase 2, and phase 3, which clears the valid bits
outputs
BIST engine                while a run is under way, a start is sampled, the
                           ``finishing`` flags are set, or read checks and fails are
                           still on their way back
=========================  ==============================================================

SRAMs
~~~~~

The wrapper of each SRAM gates the macro's clock with the macro's own chip enable, so
the macro is clocked only in a cycle with an access, in functional use and in BIST
alike. The read data then holds its last value in a cycle without an access, which is
one of the values that the unknown read data of the model allows.
Its gate's test enable is also ``test_mode``.

Resets
------

``rst_n`` resets the scheduler and ``hresetn`` the AHB-Lite slave and the BIST
engine. Each passes through its own two-flop synchronizer, which synchronizes both
edges, and only the synchronizer's output reaches any logic or clock-gate enable, but
for one flop of the bus slave that samples ``hresetn`` to find the first cycle after
its release.
The reset is then an ordinary timed signal and every register sees it assert and
release on the same edge, so a reset cannot catch half of a register group in the
middle of a transfer. All other registers have synchronous resets, because no ASAP7
scan flop has an asynchronous one. Each tile's reset comes from a register at the
top on the ungated clock, and the scheduler reset opens every tile gate.

========================  ==============================================================
Event                     Effect
========================  ==============================================================
``rst_n`` low             ``slot_sync``, grants and crossbar settings are low three to
                          four cycles later. Arrivals are ignored. Queue-window accesses get ERROR.
                          A configuration request in a tile is dropped, and the slave
                          answers it with ERROR. SRAM contents are kept.
``rst_n`` released        The sweep starts once BIST is idle, then slot 0 follows.
``hresetn`` low           ``hreadyout`` is high and no transfer is taken. The BIST
                          engine stops and releases the SRAMs. A tile request that was
                          outstanding completes in the tile, and its answer is dropped.
                          A queue-window access that the slave still holds, because a
                          tile is busy with a request from before an earlier bus reset,
                          is dropped.
``hresetn`` released      The slave takes the next transfer, but holds a queue-window
                          access with ``hreadyout`` low until no tile reports
                          ``cfg_busy``, so that it never meets the old request. The next
                          transfer may have its address phase in the first cycle that
                          begins with ``hresetn`` high (*Desna-SCH interface*, "Resets").
========================  ==============================================================

BIST starts only while ``rst_n`` holds the scheduler in reset. It leaves the SRAMs in
an unknown state, and because the scheduler reset is extended until the BIST engine
is idle, the sweep that follows cannot run while BIST still drives the SRAMs. Scan
leaves every register unknown, so leaving ``test_mode`` requires both ``rst_n`` and
``hresetn`` to be asserted at least 4 cycles before ``test_mode`` falls and held for
at least 4 cycles after.

Memory BIST
-----------

One March C- engine at the top tests all 16 SRAMs in parallel through a multiplexer
in each SRAM wrapper. It writes the same address and data to every SRAM and compares
every SRAM's read data in the cycle after each read. The elements are
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0) over the 256
words, with all-zeros and all-ones data words, 2,560 accesses in all.
``bist_start`` is sampled on the clock. A rising edge while the scheduler is in
reset and the engine is idle starts a run, and any other ``bist_start`` has no
effect. ``bist_done`` rises when the run ends and stays high until the next run or
``hresetn``, and ``bist_fail`` is high with it if any SRAM read a wrong word.

Sizes
-----

The requirements estimate about 27,000 cells per tile and 18,000 in the top's own
logic, 234,000 placed cells in all. A tile holds ``128 x W`` lead flip-flops,
``512 x 2`` backlog-state flip-flops, ``128 x 3`` for class pointers and fresh bits,
about ``32 x (W + 6)`` for the requests, and the accept and SRAM-operation registers.
Its logic is dominated by the 32 request trees (three comparators each), the four
accept trees (31 comparators each) and the 128 lead updates.

Synthesis of both levels gave these counts (cells of the synthesized netlists, before
scan, placement and repair). The rows for W = 12 and 10 are the first synthesis, and
the row for W = 14 is that of the gap-closing tile and top (runs tile-39 and top-73):

======  ============  ==============  ==================
W       tile          top's own       8 tiles and top
======  ============  ==============  ==================
12      32,662        21,062          282,358
10      29,477        19,621          255,437
14      38,667        29,825          339,161
======  ============  ==============  ==================

W = 10 was first taken as the width nearest the planned 234,000 cells. With 10 bits the
tags that meet drift apart in ordinary traffic and weighted shares are lost (*Design
review*, findings 70 and 74), and keeping them needs leads of 14 bits with gap closing
(run tag-study-02), so W is 14. The tile is then about 43% above its estimate. About
5,000 of its cells are the inverters that the kit's flip-flops need, because they only
have an inverted output, and the map and the drop in each lead's commit take about
1,800 cells more than 14-bit serial tags alone (36,845 cells, run tag-study-01). The limits give the tile 11,500 um2 of die and the top 205,500 um2 for it.

Verification
------------

A slot-accurate reference model in SystemVerilog follows this document. It holds the
14-bit leads, since holding and closing cannot be derived from unbounded tags, and it
can run the same slots on unbounded tags compared as plain numbers, against which the
bench judges shares. The self-checking testbench drives the top's ports, compares every
grant, crossbar setting, status and register read with the model, and runs the
workloads of *Verification plan*.
