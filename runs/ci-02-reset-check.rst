CI check 02: control outputs after reset in four-state simulation
=================================================================

``make reset-check`` runs ``tests/reset/desna_sch_reset_tb.sv`` on the whole RTL in
the four-state simulator. Every register starts unknown and every SRAM word is
unknown. Both resets are held for eight cycles and then released, and for the next 400
cycles (the sweep and the first slots) the bench requires ``slot_sync``, ``gnt_valid``,
``xbar_valid``, ``xbar_load``, ``hreadyout``, ``hresp``, ``bist_done`` and
``bist_fail`` to be 0 or 1 in every cycle.

On the RTL of commit 3ca3892 it passed::

   checked 400 cycles, no control output unknown
   BENCH PASS

``make reset-check-bad`` runs the same bench with both resets held high from the start,
which must fail, and it did::

   BENCH FAIL
   ERROR: tests/reset/desna_sch_reset_tb.sv:88: control output unknown 0 cycles after reset release

The check covers the RTL only. The same run on the final netlist, with the kit's cell
models, is not done yet.
