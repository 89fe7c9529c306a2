Top run 16: scan chains of the top and the M8 supply pins
=========================================================

The top's own 2,381 flops are now scan flops, stitched into chains 16 and 17, and
``scan_en`` reaches them through a buffer tree of its own. The M8 straps no longer reach
the die's edge, so the top's supply pins are on M9 only. Every run here is ``make -f
flow/desna_sch/top.mk top-place`` on cores 4 to 7 with 4 threads, on the RTL of commit
c501d43 (``desna_sch.sv`` 5272976709f6, ``sch_match.sv`` 8c405c8926bd, the netlist of run
top-15) and on the tile views of run tile-03. Slack is at the slow corner with the
functional constraints (5% OCV, 35 ps setup uncertainty, ideal clocks). The run folders
are under ``build/desna_sch/runs``.

Scan
----

The floorplan hook swaps every flop for its scan twin, and a hook after the first global
placement stitches the flops, split by x at the centre, into chain 16 (``scan_in[16]`` on
the west edge to ``scan_out[16]`` at the centre of the north edge) and chain 17 (centre
to the east end). The first stages of the two reset synchronizers may stand anywhere in
a chain but last. Chains 0 to 15 run through the tiles as the RTL connects them, and the
placement report now traces them across each tile from its ``scan_in[k]`` to its
``scan_out[k]``. The shared scan procedures gained these steps, and the top's rule no
longer has to let that report fail.

Three things went wrong on the way:

* The dont-use list bars ``SDF*`` from synthesis, and the same list kept repair from
  sizing the scan flops, so all of them stayed ``SDFHx1`` and placed slack fell to
  -106.7 ps (run top-16a). The top's repair hooks now free the scan flops.
* A chain's next scan input can sit 14 buffers behind a flop, where repair shares the
  functional wire, so the trace now follows up to 32 buffers.
* Left to repair, ``scan_en`` became strings of up to 33 buffers from the port to a flop
  (run top-16c), and with only its leaves held, 40 (run top-16d). The floorplan check
  follows an enable through 32 at most and failed both. The repair has 3.7 ns of slack
  there and spends it on area. The enable now gets its own tree of 341 buffers
  (``BUFx4f`` leaves of at most 12 pins, ``BUFx12f`` branches of four), held as built,
  and only the wire from the port to its root is left to repair. The path from
  ``scan_en`` to a flop then runs through 10 buffers::

     4   49.6   22.7   56.3  781.9 v scan_enable/Y (BUFx12f_ASAP7_75t_R)
     9   23.8   74.6   71.3 1175.1 v scan_enable_0_1_2_2/Y (BUFx4f_ASAP7_75t_R)
               77.0    7.7 1182.9 v u_bus_reset_sync.first_stage_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                           3697.6   slack (MET)

Holding the tree only from the timing repair on, after the slew repair had buffered its
branches, put 878 tracks into overflow and placed slack at -144.2 ps (run top-16f), and
was taken back. Run top-16g repeats run top-16e on the final scripts, with the same
figures.

M8 supply pins
--------------

``-extend_to_boundary`` on the M8 straps made 40 VDD and 40 VSS pins on M8 at the east
and west edges. The M8 straps now end at the core, and the M9 straps alone reach the
edge. The grid step printed the same warnings as before.

Figures
-------

The first column is the state of run top-15, placed again here (``top-16-base``).

====================================  =========  =========  =========  =========  =========
Figure                                top-15     top-16a    top-16c    top-16d    top-16g
====================================  =========  =========  =========  =========  =========
scan flops                            0          2,381      2,381      2,381      2,381
scan flops sized by repair            \-         no         yes        yes        yes
enable tree                           \-         repair     repair     leaves     held
placed worst slack (ps)               -39.8      -106.7     -54.4      +3.2       -47.3
placed total slack (ps)               -270       -15,897    -2,132     0          -1,278
global route worst (ps)               -289.0     -317.3     -315.3     -296.5     -324.0
overflow (tracks)                     181        209        119        245        218
top cells                             39,497     40,382     39,770     39,639     39,517
of them buffers                       19,206     20,368     19,708     19,293     19,498
utilization of the rows (%)           10.4       10.9       10.9       11.0       10.8
LVT share (%)                         62.6       60.5       63.9       64.9       62.8
supply pins                           M8, M9     M8, M9     M8, M9     M9         M9
====================================  =========  =========  =========  =========  =========

The chains hold 1,190 and 1,191 flops, with 14,879 um from flop to flop in all. The worst
placed end point of run top-16g is ``xbar_valid[0]`` (-47.3 ps), then the group key
registers of the root cycle (-32.4 ps). On the global route the worst is the BIST
engine's ``bist_fail`` register (-324.0 ps). The placed slack moves by tens of ps from run
to run with unrelated changes (runs top-16d and top-16e differ only in which part of the
enable tree is held), so the single figures say little about scan's own cost.

``make -f tools/checks.mk check-floorplan`` on run top-16g::

   PASS  supply_layer        grid up to M9, supply pins on M9 (target M9)
   PASS  scan_chains         2 chains of 1190 and 1191 flops from scan_in[k] to scan_out[k], 0 broken
   PASS  chain_balance       lengths differ by 1 (at most 1)
   PASS  scan_flops          2381 flops, 0 without scan, 0 off the chains
   PASS  scan_enable         2381 enables on 256 nets, 0 not driven by scan_en
   check_floorplan: 20 passed, 0 failed, 0 skipped

On run top-16c the same check failed ``scan_enable`` (399 enables not traced back to
``scan_en``), as it must on a string of 33 buffers.

Open
----

* The held enable tree breaks the slew limit of 320 ps at 125 pins in run top-16e, up to
  947 ps at the inputs of the branch buffers of the east end and just over the limit at
  113 scan enables. Its long branches need repeaters, or a tree that the clock tree
  builder makes.
* The rails along the tiles' north and south edges still lie on the tile's M1 and M2
  obstruction (PDN-9522, and PDN-0252 with 16 shapes). No change was made here. The
  abstract obstructs M1 to M6 over the whole outline, while the tile's own M1 and M2
  shapes begin at its core, 1.08 um inside.
* Six pairs of rows between the two SRAMs of a column, east of the column, hold only taps
  and are cut off from both supplies (PSM-9098, about 0.9 um by 0.5 um each).
* The BIST engine was not moved into a region.
* Not checked: ``check-placed``, hold, the shift and BIST modes, the chains in
  simulation, the clock tree, IR drop and detailed routing. The top's RTL is being changed
  in the working tree (3,057 flops in run top-16b), and none of these runs used that RTL.
