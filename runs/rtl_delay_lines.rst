RTL check and the gain loader's delay line
==========================================

The ``rtl`` check of the whole sign-off run on run a27f's routed layout
failed, although the netlist was synthesized from the current RTL and
``equiv`` passed:

::

   FAIL  rtl          4 of 6 items passed
       fail registers: 546 of 8895 registers' next states differ from the RTL: u_core.u_gain_loader.gain_flight_word[0], u_core.u_gain_loader.g_slot[0].words[0], ... and 541 more
       fail macros: 4 of 529 macro inputs differ from the RTL: u_mix_bank3.u_macro/web0, ...
       note: 15 registers of the RTL have no partner: core_ready, u_core.u_pipeline.queue_count[1], u_core.u_pipeline.current_slot, ...

Cause
-----

``gain_flight_word`` is an unpacked array of three words, written as a
delay line, so the front end reads it as a memory. In ``synth`` the three
write ports have constant addresses, and ``memory_share`` and
``opt_mem_widen`` fold them into one port of a memory four times as wide.
The synthesis log shows it:

::

   Consolidating write ports of memory narrows_ame.u_core.u_gain_loader.gain_flight_word by address:
     Merging ports 0, 1 (address 2'00).
     Merging ports 0, 2 (address 2'00).
   Widening base width of memory u_core.u_gain_loader.gain_flight_word in module narrows_ame by factor 4.
   Mapping memory \u_core.u_gain_loader.gain_flight_word in module \narrows_ame:
     created 1 $dff cells and 0 static cells of width 12.

The netlist then holds ``gain_flight_word[0][0]`` to ``[0][8]``, where bits 3
to 8 are words 1 and 2 of the RTL. The check pairs registers by name, and
because a reset fixes these bits, it took the unpaired ones for a recoded
state machine whose codes clash. That gave the one register that differs
(``gain_flight_word[0]``), and the 512 gain slot words, which are written at
the address ``gain_flight_word[2]``, were left without a partner to compare
through.

The other groups follow from that. Synthesis merges equal registers:
``core_ready`` into ``u_core.u_fetch.fetch_rsp_ready``, each send unit's
``web0`` into its ``csb0``, and ``current_active`` and ``current_slot`` into
the resampler's copies. The check matches merged copies by behaviour, but it
drops that match when a guessed state machine differs, as the delay line
did. Without ``current_active`` the pair ``queue_count`` was doubted, taken
for a state machine and lost as well. The ready synchronizer, the queue
entries, the idle flag, the send tags and a few memory arbiter registers were
listed only because they read these registers. The sequencer's ``walk_state``, which synthesis recodes to
one-hot, was proved, and so were the sequencer's two delay lines, whose last
words keep the names ``preset_word`` and ``context_word``.

Fix
---

Synthesis now maps every array to flip-flops, one register a word, right
after ``proc`` (``memory_collect`` and ``memory_map``). The netlist has
``gain_flight_word[1][*]`` and ``[2][*]`` under their own names. The merges
are left as they are, because the check handles them once the delay line
pairs. The RTL is unchanged.

Results
-------

The check was run with ``signoff run signoff/narrows_ame.toml --only rtl -j 4
-D layout=place/global`` on ``make place-global PLACE_TIMING=0``. Before the
fix, this run repeated the routed run's figures exactly. Note that the
floorplan database cannot be used for this check. Its scan flip-flops have
their scan enable and scan input pins unconnected until global placement
stitches the chains, and the check then found 8,804 of 8,807 registers
differing.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - rtl
     - Registers proved
     - Macro inputs
   * - before (as run a27f)
     - 59,734
     - 8,943
     - fail, 4 of 6 items
     - 546 of 8,895 differ
     - 4 of 529 differ
   * - after
     - 59,716
     - 8,943
     - pass, 7 of 7 items
     - 8,316 of 8,914, the rest undecided
     - 529 of 529

The 598 undecided registers are the multipliers' partial products and the
resampler's accumulator, which rest on the random runs (no difference in 64
runs of 20,000 cycles). On the same global placement, ``bench`` (13 of 13),
``equiv`` (6 of 6) and ``gatesim`` (18 of 18) passed.

Not checked
-----------

No routed layout was built from the new netlist, so timing, routing and the
whole sign-off run are still to be repeated on it. The merged registers still
depend on the check's matching by behaviour.
