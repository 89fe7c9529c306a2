Desna-SCH verification
======================

The scheduler is verified at the top level, through the ports of ``desna_sch`` only,
against a slot-accurate reference model written from *Desna-SCH specification* and
*Desna-SCH interface*. The testbench drives arrivals, resets, BIST and the AHB-Lite
port, and compares every grant, crossbar setting, ``slot_sync``, STATUS and register
read with the model, slot by slot. It stops at the first mismatch with a message that
names the slot, the port and both values, followed by ``BENCH FAIL``. A run that
completes prints ``BENCH PASS`` as its last line.

Reference model
---------------

The model is the class ``sch_model`` in the package ``sch_model_pkg``. It keeps what
the specification defines:

* the lead of every VOQ, at the RTL's tag width W (``TAG_WIDTH`` of ``sch_pkg``, 14),
  following the section *Tags and virtual time*. A served VOQ's pending update is
  ``P = min(K + increment, 2^W - 1)``, and every commit sets ``K' = max(0, B - s - d)``
  with B the lead or P, s the step ``max(1, m)`` and d the drop of gap closing. The bin
  map holds the bin of every lead and of every pending update of the slot, and the
  lowest occupied bin with two or more empty bins right below it is closed down to one
  empty bin,
* the exact count, credit, quantum and increment of every class queue, which are the
  SRAM word fields that register reads return,
* the class pointer and fresh bit of every VOQ, and the weighted round robin of the
  section *Class queues and weighted round robin*,
* the three request-grant-accept iterations with the rotating tie break of the
  section *Matching*. A request is the pair (key, rank) compared as one plain number,
  and the ranks within one reduction all differ, so the model takes the smallest
  request directly instead of building the trees.

Once leads are held at the ends and gaps are closed, they no longer follow from
unbounded tags, so the model keeps the leads themselves. It repeats the arithmetic of
the hardware in plain form, and the comparison of every grant is what checks it.

One call evaluates one slot in the order the hardware does it: the services of the
previous slot's grants with their pending updates, then the slot's arrivals, then the
pointer updates, the matching, the step, the bin map, the commit and the class choice
for the slot's grants. Configuration accesses are applied between slots, after the
services and arrivals of the slot in which the tile carried them out.

The same class runs the rules written with unbounded numbers when it is created with
``unbounded`` set. The lead is then ``T - G``, which is negative for a VOQ that trails
G, the step is ``max(1, m)`` of those keys, a service makes the tag
``max(T, G) + increment``, a VOQ that was not backlogged starts from ``max(T, G)``, and
nothing is held or closed. The bench keeps such a model beside the other one only where a run
judges shares against unbounded tags. Its grants are counted, never compared with the
pins.

The model checks that every service uses an increment from 1 to 255 and never finds
its class queue empty, and a violation fails the run. For the runs to report and judge
it also counts the commits that hold a backlogged lead at 0, the pending updates held
at ``2^W - 1``, the commits that close a gap with the largest drop among them, the
highest lead, and the widest spread of keys that competed in one reduction.

Testbench
---------

The bench samples every pin at the rising edge of ``clk``, so it sees exactly what
the scheduler captures. Arrivals change just after that edge, and every other input
at the falling edge, so that the arrival stimulus never races with the test sequence
and every simulator sees the same values. The clock period is
taken from ``+period_ns``. Both resets are asserted and released at a random point of
the clock cycle, never on an edge. The scan inputs, ``test_mode`` and ``scan_en`` are
held at 0, except in the test-mode sequence of ``fabric_reset`` (see `Leaving test
mode`_).

Slots are framed from the pins. The first ``slot_sync`` after a fabric reset marks
slot 0, and from then on the bench expects ``slot_sync`` in phase 15 of every slot.
Arrivals are driven in cycle 0 only. In the ``load30``, ``fabric_reset`` and
``random`` runs the other cycles, and the cycles of the sweep, carry random arrival
values that the scheduler must ignore.

Each ``xbar_load`` is paired with the oldest slot still waiting for its grants. It
must come exactly 19 cycles after that slot's cycle 0, and ``gnt_valid`` and
``xbar_valid`` must be low in every other cycle. The grants and crossbar settings of
the slot are then compared with the model, lane by lane, ignoring the data of
invalid lanes.

Register accesses
~~~~~~~~~~~~~~~~~

The bench has one AHB-Lite master, which makes one transfer at a time. ID and STATUS
accesses must complete without wait states, except for the ID read of ``bus_first``,
which may wait. A queue-window access must complete within 26 wait states, or 74 for
an increment write, except for the first access after a bus reset, as the interface
states. An ERROR must be the two-cycle response.

The slot in which a tile carried out a queue-window access is not visible at the
pins, so the bench derives it from the cycle in which the access completed. The
configuration read of a slot is in phase 9, so a completion in phases 10 to 15
belongs to the same slot and a completion in phases 0 to 9 to the slot before. An
increment write covers that slot and the three before it, one class word each,
starting with class 0. While an access is still waiting, the model does not run past
the slot in which the access started, so the expected grants of later slots are
computed once the access has been placed.

STATUS accesses start in phase 0 of a slot while slots run. The overflow bits must
then show every drop of the slots before, and none of the current slot.

Clock gates
~~~~~~~~~~~

Clock gating must not change any result, so the slot-by-slot comparison already
covers a gate that stays shut too long. A gate that opens too often only costs power,
and the bench sees it through the awake bits of STATUS. A read whose address phase is
in phase 0 of slot r shows the tile gates of phase 15 of slot r - 1. After every slot
the bench notes from the model which tiles hold a backlog, and which have nothing to
do: no backlogged class queue, every lead at 0 and no grant waiting for its service.
For each tile the read must then show

* awake, if the tile held a backlog after slot r - 1,
* asleep, if the tile had nothing to do after each of the slots r - 3 to r - 1 and no
  queue-window access for it was under way in the two slots before the read.

A queue-window access keeps its tile out of the second check from its address phase
until two slots after it completes, and until six slots after a bus reset that cut it
off, because the tile then completes it unseen. While the scheduler is in reset,
from the fifth cycle on, and during the sweep every awake bit must be set.

The RTL carries its own closure checks beside the gates. Each states the cycles in
which the specification keeps a gate shut (a tile gate while its tile is not busy and
has no captured arrival, configuration request or reset, a row gate outside accepts,
commits, service results and grants, the VOQ groups' gates outside the commit and the
events that reach them, the request stage outside a request phase with a requesting
input and a clearing cycle with a valid bit, each accept stage outside a grant phase
of an unmatched input with a backlog or held group valid bits, the accept result
outside an accept or a clear, the status registers while ``tile_busy`` and
``tile_overflow`` keep their values), and fails if the enable is high there. A grant
may also reach only an input that still requests (``grant_requested``).

Both kinds of check were seen to fail on a copy of the RTL with every tile gate
enable tied high, built by hand outside the sign-off. In ``idle`` and ``load30`` the
closure check of tile 0 failed in the first cycle after the sweep. With the simulator
told to carry on past failed assertions, because mutants run without them, the bench
failed in ``idle`` (``STATUS.awake ff after the sweep, expected 00``) and in
``load30`` (``tile 1 awake with nothing to do since slot 232``).

Tiles woken by the bus
~~~~~~~~~~~~~~~~~~~~~~

A tile with no backlog stops once its leads have decayed to 0 and the bin-map scan of
that slot has ended, at the earliest in phase 12 (*Desna-SCH specification*, section
"Tile level"). An arrival always wakes it in phase 1, but a queue-window access can
reach it in any phase, and nothing in the tile may then run on from where it stopped.
The map scan step is the case to watch, because its gate and the bin map's front gate
are open only in phases 1 to 10 (section "Stage registers").

The ``wake`` run starts with the ``idle`` part and then gives one VOQ of each tile
increment 2. In each of 16 rounds that VOQ gets two cells in consecutive slots, which
make the tile's leads non-zero for a few slots. Once the model has left every tile
with nothing to do for three slots, a STATUS read must show every tile asleep, and the
bench makes one queue-window access to each tile in turn. The accessed word belongs to
one of the tile's four inputs and changes with the round, and so does the access,
which is a quantum write, a read, an increment write or another read. A request
reaches its tile 3 cycles after the address phase of a read and 4 after that of a
write, and the address phases are chosen so that over the 16 rounds each tile is woken
once in each of the 16 phases. After the last round every tile must be asleep again.
Read data is compared with the model, writes are applied to it, and every slot is
compared as in the other runs.

A step that runs on changes nothing at the pins, because every lead is 0 and the map
already holds bin 0 alone, so the run relies on the design's assertions.
``sleeping_scan_idle`` requires the step to be clear whenever ``tile_busy`` is low. On
tiles that stop in phase 3 with the step held, the step runs on after the wake and
``map_gate_closed`` fails in this run, in every tile, for a wake in phase 0 or in
phases 4 to 15. A wake in phase 1 reloads the step, and one in phase 2 or 3 ends the
held step inside its window.

Shares against unbounded tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leads follow unbounded tags only until one is held at an end or a gap is closed,
and the specification accepts the difference. The ``drift`` run judges one case
against unbounded tags, the one of *Design review*, findings 70 and 74. Inputs 1 and
10 send to outputs 7 and 20 in every slot and input 4 to each in turn, with increments
255 on (1, 7), 32 on (4, 7) and 128 on (4, 20) and (10, 20). Under the serial tags, output
7 compared the tags of (1, 7) and (4, 7) the wrong way round, which pulled those of
output 20 apart as well. With unbounded tags every VOQ gets half a port, 1,200 grants in
the 2,400 counted slots.

For this run the bench keeps a second model, created with ``unbounded`` set, which takes
the same arrivals and increment writes and counts its own grants over the same window.
The run fails if any of the four VOQs is more than 3% away from its unbounded count, and
every grant is still compared with the model of the leads. The first arrival falls in a
slot whose pointer is 0, as in the slot model ``model/tag_study.cpp``, so both counts can
be set beside that model's ``case`` runs. With the rule ``closing`` at W = 14 and bins of
256, and with ``unbounded``, it gives 1,200 for each VOQ (``tag_study case closing 14
256`` and ``tag_study case unbounded``, run for this plan).

On the RTL of commit b6c89a3 (W = 10, serial comparison, before the tag rule) the run
fails at the slot comparison in slot 33, the second slot with traffic::

   slot 33: grant of input 4 expected output 20 class 0, seen none; grant of input 10
   expected none, seen output 20 class 1; crossbar of output 20 expected input 4, seen
   input 10;

Both simulators stop there. On a copy of the bench whose slot comparison only counts
the differences, which serves to look and is not kept, that RTL gives 1,199, 1,201, 854
and 1,546 grants to (1, 7), (4, 7), (4, 20) and (10, 20), the counts of the serial rule
in the slot model, and the run then fails on the share check::

   VOQ (4, 20) granted 854 times in 2400 slots, 1200 with unbounded tags, 2 of 4 VOQs
   more than 3% away

The RTL of the rule (commit c3fda8a) was merged with this bench (commit 94e8d4c) in a
copy of the repository, and the sign-off's bench check passed all twelve runs at both
levels, every grant equal to the model's. The twelve runs passed in the four-state
simulator as well. In ``drift`` the design and the unbounded model both gave 1,200
grants to each VOQ. In ``wrap`` the climber got 10 of 100 grants against its contender,
(1, 2) and (30, 2) got 8 each at the top with the highest lead at 16,382, and the
ladder VOQs won 13 of 16 grants after the step, while the model counted 106 backlogged
leads held at 0, 18 updates held at the top and 56 gaps closed.

Gap closing at the pins
~~~~~~~~~~~~~~~~~~~~~~~

A lead held at 16,383 changes no grant unless a lead that it meets is held there too,
so in the other runs closing shows at the pins only through the order of single
grants. The ``closing`` part of ``drift`` makes a share depend on it. After ``drift``
the scheduler is restarted, and VOQ (20, 25) at increment 1 gets one cell per slot on
its own output. Its lead stays at 0, so G advances by 1 a slot. VOQs (13, 29) at 120
and (29, 29) at 240 get one cell per slot each and share output 29, and their leads
run ahead of G by about 80 a slot. With closing, the gap they open above (20, 25) is
closed again and again, and the two keep the 2:1 share of their increments. Without
it, both would be held at the top about 210 slots after their first cells, where they
tie, the rank decides, and the share becomes 1:1.

The count covers 240 slots from the 270th after the first cells. Output 29 must be
granted in every one of them, and (13, 29) must get twice the grants of (29, 29)
within 5% (a ratio of 1.90 to 2.10). The three VOQs must stay backlogged, and every
grant is compared with the model as in every run. The counts are printed as the
figures ``closing_input13_output29_grants`` and ``closing_input29_output29_grants``.
On the RTL of commit 64b43da the bench check passed at both levels, with 160 and 80
grants.

We also broke a copy of that RTL so that the tile's bin map reads every bin occupied,
which stops closing altogether. The bench check then fails every run on the design's
assertion ``map_gate_holds``. With the simulator told to carry on past failed
assertions, because mutants run without them, ``drift`` fails in this part at the slot
comparison, in the first slot in which the two leads tie at the top::

   slot 223: grant of input 13 expected output 29 class 0, seen none; grant of input 29
   expected none, seen output 29 class 3; crossbar of output 29 expected input 13, seen
   input 29;

The same copy fails ``weights`` in slot 141, and with the bench before this part it
failed ``drift`` in ``wrap``, in slot 72, so a map of every bin was caught before as
well.

A map that marks one bin too many is much harder to see. The extra bin changes the
closing only in a slot whose lowest gap contains it. That gap is then left open or
closed by less, and the leads above it stay higher than the model's. Closing acts in
the slot in which a gap opens, and a lead climbs by less than a bin a slot, so a gap
can only open where a lead leaves a bin. The two map mutants in `Known survivors`_,
which add bin 38 or bin 54, pass every other run.

The ``gaps`` part, at the end of ``drift``, moves a gap through every bin in turn. After
a restart, (31, 3) at increment 1 holds G to one step a slot. Climbers (k, (k + 4) mod
32) at increment 255, for k from 0 to 30, start in the same slot with 3 + 2k cells each,
so that they stop about two bins apart with one empty bin between neighbours, as in
``wrap``. Each climber then gets one more cell, three slots apart, the top climber
first. Its service lifts it out of its bin, which together with the empty bin below
forms a gap of two bins, and the commit closes it, moving that climber and every one
above it down by one bin. The gaps therefore move down one climber at a time, from bins
61 and 62 to bins 1 and 2. The bench finds the lowest gap of each slot from the model's
leads and pending updates, and fails unless every bin from 1 to 62 lay in a gap that the
model closed. Finally the top climber (30, 2) and a fresh VOQ (16, 2) at increment 255
get a cell in each of 48 slots. The fresh VOQ starts at lead 0 and wins until its lead
passes the climber's, so a climber left even one bin higher is first granted in a later
slot. The part fails if (30, 2) is never granted.

Copies of the RTL in which tile 0 sets one more bin in its map during every scan fail
this part at the slot comparison for every bin from 1 to 62 (in the simulator), in the
slot where the fresh VOQ should first lose. With bin 38 it reads::

   slot 331: crossbar of output 2 expected input 30, seen input 16; grant of input 16
   expected none, seen output 2 class 3; grant of input 30 expected output 2 class 3,
   seen none;

Bins 0 and 63 pass. Bin 0 always counts as occupied, since it holds the step, and no
gap can hold bin 63 because a gap needs an occupied bin above it.

Class rounds
~~~~~~~~~~~~

Under uniform traffic a VOQ seldom holds cells of several classes at once, so the
weighted round robin and the backlog states of many VOQs would rarely see a second
class or a turn of several grants. The first part of ``full`` therefore runs class
rounds. For 32 slots every input sends one cell per slot to the eight outputs of one
register group, four inputs to each output, and the group then moves on to the next
eight outputs. In each round of 128 slots every VOQ gets
four cells, one every eighth slot of its group's turn, and about four services, at
the pace of its output. The classes of the four cells follow a pattern that changes
with the VOQ and the round, counted from a base class b that also changes:

=======  ==========================  ==============================================
Pattern  Classes of the four cells   What the VOQ then goes through
=======  ==========================  ==============================================
0        b, b+1, b+2, b+3            single cells, each class emptied by its service
1        b, b, b+1, b+1              classes of two cells
2        b, b, b, b+2                a class of three and a class the pointer skips
3        b+1 four times              one class alone, turns that end on credit
=======  ==========================  ==============================================

During the rounds, quanta of 2 to 4 are written to one class of two VOQs in every
register group, 256 writes in all, so that turns of several grants, credits carried
between services and fresh turns happen in every group. Credits and counts are then
read at random until the rounds end. Every slot is compared with the model as in the
other runs.

Resets and BIST
~~~~~~~~~~~~~~~

Nothing is judged until both resets have been seen asserted, because a gate-level
run starts from a random state. From the fourth cycle after ``rst_n`` falls, and until
the next slot 0, ``slot_sync``, ``xbar_load``, ``gnt_valid`` and ``xbar_valid`` must
be low. Slot 0 must start no earlier than 256 cycles after ``rst_n`` rises, or after
the SRAMs were freed by BIST if a BIST run was active at the release, and no later
than 64 cycles after the sweep. From the fourth cycle of a bus reset ``hreadyout``
must be high. The first transfer after a bus reset is driven in the fourth cycle
after the pin rises, except in ``bus_first``, which drives it in the first cycle that
begins with ``hresetn`` high.

A ``bist_start`` edge starts a run only while the scheduler is in reset and no run is
active. ``bist_done`` must rise at least 2,560 cycles and at most 2,624 cycles after
the start and stay high until the next run or a bus reset. ``bist_fail`` must be high
with it if the run started with a fault planted in an SRAM model, and low otherwise.
Before any run, and after a bus reset, both must be low.

Planted SRAM faults
~~~~~~~~~~~~~~~~~~~

The SRAM model can carry one fault at a time. The bench sets it between BIST runs
through the package ``fakeram7_fault_pkg``, which sits in the model's own file, and
names the wrapper instance that takes it (``u_sram_3_1``, for example). Each model
instance looks for that name anywhere in its own path, followed by a character that is
not a digit or by the end. The wrapper's name survives flattening inside the escaped
name of the macro instance (``\u_u_sram_3_1.u_ram`` in the sign-off's gate-level
runs), so the same run works on the RTL and on the synthesized and routed netlists
without the bench reaching into ``dut``. With no fault set, the model is the
plain-write model.

=================  ============================================================
Fault              Effect in the model
=================  ============================================================
``STUCK_AT_0``     one bit of one word reads as 0
``STUCK_AT_1``     one bit of one word reads as 1
``ADDRESS_ALIAS``  every access to one address reaches another word instead
``SHARED_WRITE``   a write to one address lands on another word as well
=================  ============================================================

The bench fails if it changes the fault while a run is active, and it removes the
fault before the scheduler leaves reset, because the sweep and the slots use the
same SRAMs. The ``bist`` run plants eight faults, one run each, and then runs BIST
once more on the good array. Each tile's SRAM pair has its own compare and sticky
fail bit in the engine, so every pair gets one fault:

==============  ==================================================
Instance        Fault
==============  ==================================================
``u_sram_0_0``  bit 0 of word 0 stuck at 1
``u_sram_1_1``  address 64 decoding to word 65
``u_sram_2_0``  bit 17 of word 131 stuck at 0
``u_sram_3_1``  writes to word 9 landing on word 200 too
``u_sram_4_0``  bit 8 of word 77 stuck at 1
``u_sram_5_1``  writes to word 250 landing on word 3 too
``u_sram_6_0``  address 128 decoding to word 127
``u_sram_7_1``  bit 31 of word 255 stuck at 1
==============  ==================================================

Three of the stuck bits are stuck at 1, because an engine whose data bit never leaves
0 writes and expects all-zero words in every element. It passes a fault-free array
and a bit stuck at 0, and only a bit stuck at 1 shows it. The address faults point
both up and down the array, because March C- finds the two directions in different
elements.

Leaving test mode
~~~~~~~~~~~~~~~~~

The ``fabric_reset`` run ends with test mode as a tester uses it. With traffic running,
both resets are asserted and ``test_mode`` rises six cycles later. ``scan_en`` then
goes high for 2,200 cycles while every ``scan_in`` takes random bits, which is enough to
load every flop of the routed netlist, since the longest chain holds 2,051 flops (see
`Scan shift simulation`_). One capture cycle follows with ``scan_en`` low and
``test_mode`` still high, and then ``test_mode`` falls. The resets are released at
least 4 cycles later, the bus reset first, in the same way as after power-up. The run
then does everything that follows a power-up: queue accesses refused until the sweep
ends, slot 0 on time, traffic compared slot by slot, STATUS and ID reads, and reads
and writes of quanta, increments, counts and credits in all eight tiles.

The shift runs at the bench's clock period rather than at the shift mode's 10 ns,
which makes no difference to a simulation without delays. In the RTL the chains do not
exist, so the sequence mainly tests that ``test_mode`` and the resets hand over
cleanly. It matters on the routed netlist, where the shift leaves every register with
a random value.

Scan leaves every output unknown, so the bench judges nothing while ``test_mode`` is
high, and starts again from the fourth cycle after it falls, as it does after ``rst_n``
falls. While ``test_mode`` is low it requires ``scan_out[15:0]`` at 0 in every cycle,
because the top holds the tiles' chains low outside test mode and its flow times them at
the shift budget alone. The tiles' chains are tied low in the RTL, so there the check
only catches a gate that drives those outputs high outside test mode, as it did on such
a copy of the RTL (run scan-06). The bench also checks its own side of the rule. It
fails if ``test_mode`` rises outside both resets, if it falls less than 4 cycles after
either reset was asserted, or if either reset is released less than 4 cycles after it
falls. The three checks were each seen to fail on a copy of the bench that broke them.

The design's own assertions are switched off (``$assertoff``) from the rise of
``test_mode`` until both resets have been released again. On the routed netlist the
shift also loads the registers that drive the tiles' resets, so a tile leaves reset at
random during the shift, and its ``single_request`` assertion failed from every start in
the sign-off's gate-level run of the first version of this sequence (run gatesim-03).

``STATUS.overflow`` is cleared by ``hresetn``, and scan leaves it unknown until then,
so its bits are cleared with a W1C write before the first STATUS read after test mode.
A bit that cannot be cleared still fails that read.

Run tm-01 made ``fabric_reset`` on the routed top (sha256 e9df92ed7c97) with the
routed tiles of scan-01, the SRAM model and the cell models of the scan simulation, in
a four-state simulation without delays that starts from unknown values. It passed with
seeds 1 to 4, and ``scan_out`` changed in 2,198 of the 2,200 shift cycles, so the
shift did reach the chains. A copy of the bench that released both resets while the
chains were still shifting, with its own checks off, passed with seeds 1, 2, 4, 5 and
6 and failed with seed 3 (``bist_done 1 bist_fail 1 with no BIST run since the bus
reset``), so the BIST engine kept what the shift had loaded. Why the other seeds pass
was not looked into. Run tm-01 was a one-off from scripts that are not part of the
repository, and it ran before the assertions were switched off in test mode.

Runs
----

There are twelve runs, each selected by ``+test=NAME``. The sleeping tile is tested
inside ``same_word``, because filling a class queue to its limit of 1,023 cells takes
about 1,000 slots, in which the leads of tile 2 decay to 0 and its clock stops. The
planted SRAM faults are tested inside ``bist``, because the sign-off takes at most
twelve runs of a bench. For the same reason ``idle`` runs at the start of ``wake``, and
seven further parts run at the end of other runs: ``shares`` after ``weights``,
``closing``, ``wrap`` and ``gaps`` after ``drift``, ``bus_first`` and ``defaults`` after
``bus_reset``, and ``config_reset`` after ``fabric_reset``. Each of them can also be run
alone by its own name, which starts it from power-up.
``+seed=N`` changes the random traffic of any run, and the bench uses its own random
number generator so that every simulator sees the same stimulus.

``drift`` is the longest run, 77 us of simulated time, of which its 3,000 slots of
traffic take 54 us. With it the twelve runs simulate about 228 us, and in the sign-off's
bench check they took 77 s of processor time in all at the tile level (run
bench-tile-02) and 85 s at the top (run bench-top-02). ``wake`` simulates 12 us, and
took 3.7 s in both. The ``gaps`` part adds about 6 us to ``drift``.

===============  ========================================================  ====================================================
Run              Stimulus                                                  Checked besides the slot-by-slot comparison
===============  ========================================================  ====================================================
full             every input sends one cell per slot, first in four class  ``match_interval_cycles`` and
                 rounds (512 slots) with quantum writes and credit and     ``grant_latency_cycles``, printed as figures;
                 count reads, then to any output and class for 64 slots    register reads against the model
load30           30% Bernoulli arrivals per input, uniform outputs and     arrivals outside cycle 0 are ignored; awake bits in
                 classes, random values on the arrival pins in other       20 STATUS reads under load and 12 between single
                 cycles, for 180 slots, then single cells now and then     cells; every tile asleep once the model leaves
                 until the leads have decayed                              them idle
idle             no access before the first slot, then a cell to sleeping  STATUS.ready with no access during the sweep;
                 tile 2, one cell to each tile once every tile sleeps,     every tile asleep after the sweep, tile 2 alone
                 and no arrivals or accesses for 80 slots                  awake in the slot after its cell, each cell to a
                                                                           sleeping tile granted; the first ID and STATUS
                                                                           reads after the quiet spell
wake             ``idle``, then one VOQ of each tile at increment 2; 16    every tile asleep before each round's accesses and
                 rounds of two cells to it, a wait until every tile        after the last round; the design's assertions in a
                 sleeps, and one queue-window access to each tile, a       tile woken in any phase (see `Tiles woken by the
                 quantum write, read, increment write or read of a word    bus`_)
                 of one of its inputs, timed so that each tile's request
                 arrives once in each of the 16 phases
single           in 128 rounds, every input sends one cell to a            no grant to a class queue that the previous
                 different output, so every class queue of every VOQ       slot emptied
                 holds one cell, is served and empties
weights          the specification's worked example on the model alone;    the example's pattern (1, 1, 2, 2, then 2:1, the two
                 input 0 with VOQs at increments 32 and 64, backlogged     tags at most 128 apart); 124 to 132 of 192 grants at
                 behind four competitors and then alone for 192 slots;     increment 32 with both VOQs backlogged throughout;
                 inputs 8, 13, 18 and 27 at increments 4, 4, 4 and 32 on   shares within 0.02 of 0.32, 0.32, 0.32 and 0.04
                 output 7 for 256 slots; then ``shares``
drift            from reset, increments 255 on VOQ (1, 7) and 128 on       over the 2,400 slots from the 600th after the first
                 (4, 20) and (10, 20), (4, 7) keeping 32; from a slot      arrival, the grants of each of the four VOQs within
                 whose pointer is 0, one cell per slot in random classes   3% of its grants under unbounded tags, which the
                 from input 1 to output 7, from 10 to 20, and from 4 to 7  model counts on the same arrivals and writes; the
                 in even slots and to 20 in odd ones, for 3,000 slots;     eight counts printed as figures
                 then ``closing``, ``wrap`` and ``gaps``
closing          from a restart, increment 1 on (20, 25), 120 on (13, 29)  over 240 slots from the 270th after the first cells,
                 and 240 on (29, 29), one cell per slot on each for 510    output 29 granted in every slot and (13, 29) and
                 slots                                                     (29, 29) at 2:1 within 5%; both counts printed as
                                                                           figures
wrap             (31, 3) at increment 1 throughout; a climber at 255       the climber served again while contended; a
                 alone on output 22 for 40 slots, then a contender at 32   backlogged lead held at 0, a pending update held at
                 for 100 slots, beside 40% load from inputs 0 to 7 to      ``2^W - 1`` and a gap closed, each seen by the model
                 outputs 12 to 15; 31 climbers at 255 that stop two bins   and compared with the design; (1, 2) and (30, 2)
                 apart, (1, 2) at 255 climbing through them to the top,    both served at the top; the ladder VOQs back at lead
                 where (30, 2) meets it; (1, 2) alone with a backlog;      0 after the step set by (1, 2), and granted against
                 then ladder VOQs against fresh VOQs on outputs 4 to 11    the fresh ones
gaps             from a restart, (31, 3) at increment 1 throughout; 31     every bin from 1 to 62 in a gap that the model
                 climbers at 255 that stop two bins apart, then one more   closed; (30, 2) granted against the fresh VOQ (see
                 cell to each, the top one first, three slots apart; then  `Gap closing at the pins`_)
                 a fresh VOQ (16, 2) at 255 against the top climber
                 (30, 2) for 48 slots
fabric_reset     ``rst_n`` in mid-traffic, while a queue write waits for   outputs quiet, ERROR during reset and sweep then
                 its slot, while one waits behind an increment write cut   OKAY, ERROR for both waiting writes, STATUS.ready
                 off by a bus reset, and as a short pulse in phase 2; a    and STATUS.defaults, quanta and increments back to
                 pulse sampled low at one edge alone while every tile      defaults; after the one-edge pulse STATUS.ready low
                 sleeps, after a grant that moved a class pointer;         then high after the sweep, STATUS.defaults set
                 arrivals in slot 0; then test mode with a 2,200-cycle     again, every tile awake in the sweep, and the first
                 shift and one capture, left with both resets held, and    service after it taking class 0 from the restarted
                 traffic, STATUS and register accesses after it; then      pointer; after test mode the same, with register
                 ``config_reset``                                          reads and writes in every tile and the bench's own
                                                                           test-mode rule
bus_reset        ``hresetn`` 3 cycles into a quantum write, 20 cycles      the first read after release returns the written
                 into an increment write, and 0, 1, 2, 5, 9 and 14 cycles  value; writes reset 2 or more cycles in must land;
                 into quantum writes; a transfer offered during the        the increment is used by all four classes; the
                 reset; ID and STATUS reads in the first cycle after two   offered transfer is not taken; other queues
                 more synchronized releases; then ``bus_first`` and        unchanged; ID and STATUS read their own values
                 ``defaults``
bist             BIST with ``rst_n`` low, a second start during the run    ``bist_done`` timing; ``bist_fail`` and its STATUS
                 and ``rst_n`` released before it ends; a start while      bit low on the good array and high after each faulty
                 slots run, ``bist_start`` held high through a scheduler   run; no run from a start held through a reset, so
                 reset, a run stopped by ``hresetn``; eight runs with a    the sweep follows at once; the run after a start
                 fault planted in one SRAM model, the last with            held to the end starts on the next edge; the sweep
                 ``bist_start`` held to its end, a run on the good array,  waits for BIST; defaults after every sweep
                 then traffic
config           ID and STATUS accesses, W1C, unmapped addresses, address  ERROR and OKAY as the register map gives, with
                 bits 31:17, ``hsize`` 0, 1 and 3, out-of-range values,    increments 0, 256, 511 and 65,535 refused and 255
                 writes to ID, count and credit, IDLE, BUSY, SEQ and       taken; read-back of quanta and increments; the
                 unselected transfers; quanta 3, 1, 2, 15 on a backlogged  increment read returns class 0's word; weighted
                 VOQ with reads and writes mid-traffic                     round robin on a backlogged VOQ; count and credit
                                                                           reads mid-traffic
same_word        two single cells of tile 0 to output 5; one class queue   both single cells granted; count and credit of a
                 with an arrival in every slot and served in every slot,   queue served and fed in the same slot;
                 with reads and quantum and increment writes; tile 2       STATUS.overflow of tile 1 set, the count stays at
                 builds large leads and goes idle; the queue at increment  1,023, W1C clears the bit; tile 2 asleep with every
                 255 behind a contender at 1 until its count reaches       lead at 0 for the 16 slots before the burst, and
                 1,023 and one more arrival is dropped; then a 20-slot     input 6 backlogged when it starts
                 burst from tile 2 against input 6
random           random loads, output sets and classes per epoch, quantum  as the model predicts
                 and increment writes, reads, STATUS and refused writes
                 mid-traffic, random arrival values outside cycle 0
shares           after a fabric reset, increments 64 on VOQ (5, 7), 1 on   over the 450 slots after the first 100, inputs 3 and
                 (9, 9), 100 on (12, 14) and 200 on (20, 14), input 3      5 and inputs 12 and 20 each share their output 1.90
                 keeping 32; one cell per slot in random classes from      to 2.10 to 1, with a grant in every slot and all
                 inputs 3 and 5 to output 7, 12 and 20 to output 14, and   four VOQs backlogged; counts and ratios printed as
                 9 to output 9, until the count ends                       figures
bus_first        quantum writes with their address phase in the first      each write OKAY after any wait states and read back,
                 cycle that begins with ``hresetn`` high, after a bus      the ID 0x4453010E; the writes after the fabric
                 reset of 6 cycles and after one sampled low at one edge,  resets refused with ERROR and not landing until the
                 and an ID read in the same place after another; then      first taken, which lands
                 fabric resets, each with a quantum write whose address
                 phase is one cycle later than the last, from 256 cycles
                 after ``rst_n`` rises until one is taken
defaults         W1C of STATUS.defaults and a fabric reset alone; a bus    STATUS reads 0x00000003 after the fabric reset and
                 reset at one edge and one of 40 cycles; a W1C; a fabric   after each bus reset, 0x00000001 after the W1C, and
                 reset whose sweep ends while ``hresetn`` is low           0x00000003 once ``hresetn`` is released after the
                                                                           sweep
config_reset     a queue read in phase 0, then quantum and increment       every access answered with the two-cycle ERROR; the
                 writes in each of the 16 phases across all eight tiles,   word reads its default after the sweep; no assertion
                 each with ``rst_n`` low across exactly the rising edge    of the design fires
                 that ends the access's first data cycle (33 fabric
                 resets)
===============  ========================================================  ====================================================

Figures
-------

The ``full`` run measures both figures at the pins. ``grant_latency_cycles`` is the
largest distance from a slot's cycle 0 to its ``xbar_load``, and
``match_interval_cycles`` is the largest distance between two ``xbar_load`` cycles
whose slots gave at least one grant. The specification's limits are 26 and 16.

The ``shares`` part prints the grants of each of its inputs in the counted window and
the ratio of each pair (``shares_output7_ratio`` and ``shares_output14_ratio``, whose
bound is 1.90 to 2.10). The pair on output 14 gets about 67 increments a slot and the
pair on output 7 about 21, while the virtual time steps by about 1, so closing pulls
both pairs down many times in the counted window. Their ratios show that it keeps the
difference within each pair.

The ``drift`` run prints, for each of its four VOQs, the grants in the counted window
and those of the model with unbounded tags (``drift_input1_output7_grants`` and
``drift_input1_output7_unbounded`` for VOQ (1, 7), and so on).

Scan shift simulation
---------------------

The scan chains are checked on the netlists that leave the layout, not on the RTL,
since they only exist after the flops have been swapped and stitched. A script traces
every chain through the netlist, and a testbench then shifts patterns through all of
them at once in Verilator, with the kit's cell models. Both levels are covered. The
tile runs on its routed netlist, and the top runs on its own netlist with the eight
tiles' routed netlist and the SRAM model.

Tracing
~~~~~~~

The expected lengths come from the netlist itself rather than from the stitching
scripts. The tracer starts at ``scan_in[k]``, finds the ``SI`` pin that the net reaches
through buffers and inverters, moves on from that flop's ``QN`` and stops at
``scan_out[k]``. At the top a chain that reaches a tile's ``scan_in[j]`` goes on along
the tile's own chain j and comes back out at the tile's ``scan_out[j]``. On the way it
passes the two-input AND gates with which the top holds the tiles' chains low outside
test mode, and only those whose other input comes from ``test_mode``. Every flop
inverts, and so does every inverter between two flops, so each chain has a parity
that the testbench allows for.

A level fails the trace if any of these holds:

* a chain forks, breaks, ends at the wrong output or meets a flop twice,
* a scan flop or a tile's chain is on no chain, or a flop is not a scan flop,
* a flop's ``SE`` does not come from ``scan_en``, or its clock from ``clk``, through
  buffers and clock gates,
* a clock gate's test enable or a tile's ``test_mode`` pin does not come from
  ``test_mode``,
* a chain ends on a reset synchronizer's first stage (``u_*reset_sync*first_stage*``).

Shift and capture
~~~~~~~~~~~~~~~~~

The testbench holds ``test_mode`` at 1 and runs the clock at the shift period of
10 ns. Reset inputs are held inactive and every other input at 0. Each run has three
phases:

#. Load. With ``scan_en`` at 1, every chain takes its own pseudo-random stream for
   the longest chain's length plus 64 cycles. Each output must then repeat its input,
   inverted where the parity is odd, exactly the chain's length later. A chain one
   flop too long or too short fails in about half of the 64 or more compared bits.
#. Capture. One clock with ``scan_en`` at 0.
#. Unload. A second stream is shifted in the same way and checked like the first.
   The bits that come out ahead of it are the captured ones.

Verilator has only two states. To catch what a four-state simulator would see as
unknown, every run is made twice, from two random start states
(``+verilator+rand+reset+2``, seeds 1 and 2), and the captured bits of both runs must
be equal. A captured bit that follows the start state would be unknown. The script
also checks that the start states really differed, or the comparison would prove
nothing. At the top the SRAMs hold random words and their model drives unknown read
data after a write or an idle cycle, so their read data does reach captured bits. Two
more runs therefore hold every SRAM output at 0, and only these must give equal
captured bits.

Running it
~~~~~~~~~~

``tests/scan/scan.mk`` holds the targets, which write to ``build/scan/``. The
simulation is pinned to cores 8 and 9.

=====================  ==============================================================
Target                 What it runs
=====================  ==============================================================
``scan-shift-tile``    trace and shift of ``build/sch_tile/final.v``
``scan-shift-top``     the same for the top, on ``build/desna_sch/final.v`` once the
                       top is routed, and on a netlist written from
                       ``build/desna_sch/place.odb`` before that
``scan-shift-bad``     two broken copies of the tile, which must fail
=====================  ==============================================================

Each run leaves ``report.txt`` with one row per chain (length, parity, load and unload
results, the bits changed by the capture, the captured bits that follow the start
state, first and last flop), ``chains.txt`` with every flop in shift order, and the
simulator's logs.

Results
~~~~~~~

Run scan-01 is the tile's routed netlist of run tile-05 (sha256 ca83b96b43a5). Its
4,101 scan flops are all on the two chains, and so are the flops behind its 36 clock
gates, whose test enables come from ``test_mode``. Both chains pass load and unload,
the capture changed 288 and 314 bits, and no captured bit depends on the start state.
The build took 156 s and each run under a second.

=====  =====  ======  ================================================  =================================================
Chain  Flops  Parity  First flop                                        Last flop
=====  =====  ======  ================================================  =================================================
0      2,050  even    ``g_input[2].u_row.g_group[0].u_group.leads[6]``  ``u_request.req_rank[37]``
1      2,051  odd     ``u_config.cfg_rdata[11]``                        ``g_input[3].u_row.g_group[1].u_group.leads[64]``
=====  =====  ======  ================================================  =================================================

Run scan-02 is the top as placed from the RTL of commit 2cc1189 (netlist written from
``place.odb``, sha256 15ebf8423adf), with the tiles of run scan-01. All 18 chains
trace and pass, 36,197 scan flops in all. Chains 0 to 15 hold exactly the flops of
their tile's chain and no top flop, so their lengths alternate between 2,050 and
2,051, and the longest chain sets the shift at 2,051 cycles. The top's own 3,389 flops
form chains 16 (1,694 flops, from ``u_bus_slave.hrdata[16]``) and 17 (1,695 flops,
from ``u_match.g_output[7].win_input_q[0]``), and neither ends on a reset
synchronizer. With the SRAMs free, 125 captured bits followed the start state, all of
them in the memory ports' read data registers (``g_port[].u_port.captured``) of six
tiles' odd chains. With the SRAM outputs held, none did. The build took 2,838 s on a
loaded machine, and each run 30 to 35 s.

Run scan-04 is the routed top of run top-28 (``build/desna_sch/final.v``, sha256
a390f3739df4) with the routed tiles of scan-01. All 18 chains trace and pass load and
unload from both start states, with the same lengths as in scan-02, and 121 captured
bits follow the start state with the SRAMs free and none with them held. The build
took 1,480 s and the whole run 1,653 s.

Run scan-05 is the same on the routed top of run top-29, after its ECO
(``build/desna_sch/final.v``, sha256 e9df92ed7c97): all 18 chains pass with the same
lengths, and again 121 captured bits follow the start state with the SRAMs free and
none with them held. The build took 1,165 s and the whole run 1,259 s, beside a
sign-off run.

Run scan-07 is the top placed in run scan-06d, with every scan port on the west edge
and the tiles' chains passing the top's ``test_mode`` gates, on the tile's placed
netlist (``desna_sch_place.v``, sha256 3b06a5f8a4f1, and ``sch_tile_place.v``, sha256
9add5f9d3b9f). All 18 chains trace through the gates and pass load and unload from both
start states, with the lengths and parities of scan-02 for chains 0 to 15 and 1,701 flops
in each of chains 16 and 17. 67 captured bits follow the start state with the SRAMs free
and none with them held. The build took 549 s and the whole run 612 s. A copy of that
netlist whose chain 0 gate takes ``scan_en`` in place of ``test_mode`` fails the trace at
``scan_in[0]``.

Run scan-03 is the check on bad input. A copy of the tile with one flop dropped from
chain 0 (the flop behind it takes its scan input) fails the trace with the flop on no
chain, and chain 0 fails load and unload against the lengths of the real tile. A copy
with one clock gate's test enable tied low fails the enable check, and chain 0, which
holds the flops behind that gate, fails load and unload.

Not covered by the scan simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing. The simulation has no delays, so shift hold and setup are left to the
  sign-off's shift mode.
* Fault coverage. The capture cycle only shows that the chains survive a capture and
  that no unknown reaches them. No patterns are generated and no fault is graded.
* The SRAMs, which are outside the chains. Their read data is unknown in capture and
  must be masked by the pattern generator.
* Leaving ``test_mode``, which the bench's ``fabric_reset`` run covers (see `Leaving
  test mode`_).

Coverage
--------

The sign-off's coverage check runs all twelve runs with line and branch coverage and
counts what they reach together. It does so at both levels, the top with every module
and the tile as ``dut.u_tile_0`` inside the same bench, and each level must reach 90% of
its lines and of its branches. The clean-clone run of `Continuous integration`_ gave:

=========  ======================  ======================
Level      Lines                   Branches
=========  ======================  ======================
desna_sch  99.7% (772 of 774)      99.6% (266 of 267)
sch_tile   100% (441 of 441)       100% (150 of 150)
=========  ======================  ======================

The coverage check of the merged RTL of `Shares against unbounded tags`_ passed at both
levels. The top reached 1,140 of 1,142 lines and 336 of 337 branches, and the tile 603
of 605 lines and 181 of 182 branches. Both miss the same branch of ``sch_voq_group``,
taken where a service result would move a class state between empty and not empty.

Before the planted SRAM faults the one branch that no run reached was the BIST engine
setting a pair's fail bit on a wrong word. The ``bist`` run now plants a fault in each
pair, and the top's coverage run of commit f2be001 reached every line and branch (997
of 997 and 305 of 305).

The bus slave turns a queue access into ERROR when the fabric reset comes while the
request is still waiting to be issued. Elsewhere a request is issued within a few
cycles, so the resets of ``fabric_reset`` find it already with its tile. The run's
last waiting write therefore queues behind an increment write that a bus reset has cut
off, which keeps its tile busy for up to four slots.

Readings of the specification
-----------------------------

Where the specification leaves room, the model and the bench take these readings:

* After a sweep every class pointer is 0 and every fresh bit is set, so the first
  service of a class starts a new turn.
* In step 4 of the weighted round robin, "the class queue is now empty" counts the
  arrival of the same slot to that class queue, as the backlog state does.
* The class choice for the grants of slot n sees the backlog of slot n (the grants
  of slot n-1 and the arrivals of slot n), not the arrivals of slot n+1.
* ID reads ``0x4453_010E`` at W = 14: WW is the tag width as a hexadecimal byte.
* A bin is 256 leads wide, the lead's upper six bits at W = 14. The model keeps the
  width at 256 and takes ``2^W / 256`` bins, so it runs the same rule at the W of the
  RTL it is built with.
* The bin map counts the lead of every VOQ, backlogged or not, so bin 0 is occupied
  while any of the 1,024 VOQs has a lead below 256. Bins up to the step's count as
  occupied as well, whatever holds them.
* With unbounded tags the smallest root key m is negative whenever every backlogged VOQ
  trails G, and the step is then 1.
* A transfer whose address phase is in the first cycle that begins with ``hresetn``
  high is an AHB-Lite transfer like any other, although the slave's synchronizer still
  holds it in reset. It may wait with ``hreadyout`` low, and it must be carried out.
* ``STATUS.defaults`` is set by every sweep and cleared only by its W1C. A bus reset
  leaves it as it is, because it reports on the SRAM words, which the bus reset does
  not touch, and a sweep that ends while ``hresetn`` is low still sets it.
* A queue-window access that ``rst_n`` meets in its first data cycle is still waiting
  for its tile, so it is answered with ERROR, and its request must not reach the tile
  after the sweep.
* The increment write takes four consecutive configuration slots, and a read
  returns the state after the services and arrivals of its own slot.
* A queue-window access whose data phase has begun when ``hresetn`` falls completes in
  its tile, unless the slave still holds it for a tile busy with a request from before
  an earlier bus reset, in which case it is dropped. One still in its address phase
  may or may not be carried out. The bench requires a write to land when its data phase
  has seen 2 or more cycles before ``hresetn`` falls, and with ``hresetn`` falling in
  the address phase or the first data cycle it accepts either outcome and the model
  follows the value read back.
* A value is checked for range on the whole of ``hwdata``. The bench writes no value
  with bits set above the field.

Not covered
-----------

* Scan shift and capture as a test, in the bench. Its one shift only loads random
  bits before leaving test mode, and nothing is judged until the resets have acted.
  The chains are checked on the netlists instead (see `Scan shift simulation`_).
* Leaving test mode with the resets asserted only 4 cycles before ``test_mode`` falls.
  The bench asserts them before the shift, so the rule's lead is always met by far.
* Clock gates inside a tile are checked through their effect on the results and by
  the design's closure assertions, which the mutant check leaves out. Only the tile
  gates are seen at the ports (``STATUS.awake``).
* The enables of the clock gates in scan test. ``test_mode`` holds every gate open
  through capture, so no scan pattern sees an enable cone (*Design review*, finding
  68).
* The reset effects on ``STATUS.overflow``. The bench sets an overflow bit only in
  ``same_word``, where it is cleared again.
* Shares against unbounded tags in random traffic, and the wait of a queue that
  becomes backlogged behind VOQs held at 0 (*Design review*, finding 71). The slot
  model judges both against unbounded tags in run tag-study-02. The bench compares such
  grants with the model of the leads only, and judges shares against unbounded tags
  in the case of findings 70 and 74 alone (``drift``).
* Pipelined AHB-Lite transfers (an address phase during a data phase), ``hprot``,
  ``hburst`` and ``hmastlock`` values other than one setting, and unaligned
  addresses.
* Metastability at the reset synchronizers, and timing, which the sign-off covers.

Known survivors
---------------

The single-cell run was added for a mutant that survived every other run: the
condition that empties a class state of "one" on a service, inverted in one register
group. The SRAM result of the service sets the state right three cycles later, so
only the first iteration of the next slot sees the wrong state, and only a VOQ whose
last cell had just been served shows it. The run now fails on that mutant (slot 315,
a grant of input 12 to output 20 where the model has none).

The mutant check re-emits the RTL without its assertions, so an assertion that fails on
a mutant does not count it as caught there. The project's answer to a survivor on a gate
enable is an assertion that fails on the mutant in the bench runs, shown on a copy of
the RTL with the mutation made by hand.

Run mutants-tile-08 is the tile's mutant check on the RTL of commit 76de50f, whose
``tile_busy`` holds from the commit to the end of the map scan, with this bench
(``wake`` in place of ``idle`` and the ``gaps`` part in ``drift``). It caught 27 of 30
over the bar of 26, and 20 of 20 of the control mutants. Eleven further mutants were set
aside by the check's own rule (a RAM's idle pins, unused reads, word order or scan mode)
and redrawn. The draw is that of run signoff-06, which caught 25, and two of its five
survivors were mutants of the map scan. The check's ``mutated.v`` shows which bin each
of them sets:

* Mutant 2, the comparison of the bin scanned from input 0, group 1 (outputs 8 to 15)
  with bin 38, stuck at 1. With the valid term still in front, bin 38 enters tile 0's
  map in every scan.
* Mutant 16, the same comparison for input 1, group 3 (outputs 24 to 31) and bin 54,
  stuck at 1 together with its valid term, so that bin 54 is set in the scan result in
  every cycle and enters the map in every scan.

Neither marks any other bin. A map is rebuilt only by a scan, so after the tile's first
scan the extra bin also stays in the map of a sleeping tile 0. Both mutants now fail
``drift`` in its ``gaps`` part, at slot 331, where the top climber should first win
against the fresh VOQ (see `Gap closing at the pins`_).

The three survivors of mutants-tile-08 change nothing that any legal input can show at
the pins of ``desna_sch``:

* Mutant 1, the test enable inverted at the SE pin of the key gate of input 2, group 7
  in the accept stage. In functional mode the gate then passes every edge of the stage
  clock, and the key pair also loads where its enable is low. A2 reads a group only with
  its valid bit, which has its own gate and loads exactly as before, so only power
  changes. The assertion ``key_holds`` in ``sch_accept`` (the key gate's clock rises in
  functional mode only where its enable is high) fails the ``load30`` run on this
  mutant, made by hand on group 7 of every input, in both simulators (in Verilator at
  304 ns).
* Mutant 10, bit 28 of the next write data of port 1 (the SRAM of inputs 2 and 3) stuck
  at 1 at the output of the sweep's multiplexer, so every word that the port writes, the
  sweep's included, has the bit set. Bit 28 lies in the reserved bits 31:27, outside the
  count (bits 26:17). The port reads only the four fields, and writes back a whole word
  only when an arrival finds the count full, which carries the bit into the SRAM again.
  BIST writes every word before it reads one. No register read, grant or BIST result
  therefore depends on the bit.
* Mutant 14, the OR that forms input 1's ``requesting`` flag stuck at 1, so the flag is
  always set. It only opens gates: the request stage's valid gate in every request
  phase and input 1's accept valid gate in every grant phase, while the tile is awake.
  The valid bits then load the values they hold, because a grant reaches only an input
  that requested in the same iteration and the valid bits of an idle request stage are
  already clear. Only power changes. The closure assertions ``valid_gate_closed`` of
  ``sch_request`` and ``sch_accept`` describe those cycles, but the mutant check runs
  without assertions.

In the draws of release 1.3 (run release-1.3, commit 857695b, on the two-level gating)
the tile's check caught 28 of 30 and 20 of 20, and the top's 27 of 30 and 18 of 20, over
the bars of 26 and 14. The top's survivors and why they survive:

* Top, ``!tile_ready`` stuck at 1 in one tile's pointer enable. The pointer gate then
  opens in the cycles before the tile's SRAM initialization ends, where the pointers
  take the values they already hold, so only power changes (the class of the pointer
  gate held open, seen in every earlier draw).
* Top, the step condition of the slot control stuck at 1 (``ready_next && phase_next ==
  4'd6``) and ``commit`` stuck in one row's match clear. Both survived earlier draws and
  are not yet understood.
* Top, bit 21 of the write data of one SRAM port of tile 3 stuck at 0.
* Top, the reset term of tile 6's accept gate enable inverted: the accept registers'
  gates then open in every cycle after reset, and the registers take the values they
  hold, so only power changes. The assertion ``acc_gate_closed`` in ``sch_tile`` (the
  gates open only in reset, the accept phases and the clearing cycles) fails the
  ``load30`` run on this mutant, made by hand in every tile, in both simulators (in
  Verilator at 18 ns), and the 12 runs pass without it.

The BIST data-register mutant, which survived earlier draws while every SRAM model was
fault-free, is caught by the planted faults of the ``bist`` run (30 of 30 and 20 of 20
on the RTL before the clock gating).

Continuous integration
----------------------

CI runs ``make test`` in a clean clone. The checks run in four lanes side by side, each
pinned to its own cores of the 15-core machine, and each lane runs its parts in turn.
The times are those of the clean-clone run described below.

=======  =====  ==============================================================  ==========
Lane     Cores  Parts, in order                                                 Ends after
=======  =====  ==============================================================  ==========
layout   0-3    tile synthesis and placement, ``check-floorplan``,              17.5 min
                ``check-placed``, ``equivalence-tile``, ``early`` (with the
                top's synthesis), coverage of the tile
top      4-6    bench of the top, coverage of the top                           14.2 min
tile     7-8    ``lock``, ``reset-check``, bench of the tile                    12.0 min
mutants  9-14   mutant check                                                    24.1 min
=======  =====  ==============================================================  ==========

The mutant check runs the whole bench without a mutant and fails if a run fails, so it
starts at once instead of after the bench. It is the longest part, and it spreads its
mutants and their proofs over every core it has, which is why it gets the most. The
layout checks share the tile's build, so they stay in one lane. A lane goes on past a
failed part and make reports every failure at the end. The core sets are the variables
``LAYOUT_CPUS``, ``TOP_CPUS``, ``TILE_CPUS`` and ``MUTANT_CPUS`` of the CI rules.

The whole of ``make test`` took 24.2 minutes in a clean clone of commit 2cc1189 with the
bench and CI rules described here, and every check passed. Other layout runs were using
cores 0 to 11 at the time (load average 15 to 21), so the parts on those cores ran
slower than they would on an idle machine. The two ``early`` runs alone took 2.8 minutes
each. Through ``.ci/run`` with an empty ``HOME``, clean clones took 27.2 minutes at
commit a3ed5a6 and 26.8 minutes at commit acb891a, both passing, while both levels'
sign-off runs shared the machine (load average 21 to 27). On an otherwise idle machine
a clean clone of commit d5182ab took 16.2 minutes and passed, inside CI's aim of 20
minutes. With the test-mode exit in the bench, a clean clone of commit 1b6f4c8 passed in
18.3 minutes beside the tile's gate-level sign-off check, and one of 066879e in 17.4
minutes beside the top's. A clean clone of commit f69c3aa (release 1.3) took 13.3
minutes through ``.ci/run`` with an empty ``HOME`` on an otherwise idle machine, and
passed.
