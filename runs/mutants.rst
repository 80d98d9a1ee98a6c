mh-1: mutants answered by timed bus accesses
============================================

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
in control logic with its default seed, and the bench must catch 26 and 14 of
them. Release-2 (commit cb9b1b3) caught 22 and 18. Run mh-1 is ``signoff run
signoff/wqm.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/mh-1`` at commit ce633f2. It catches 25 and 18, so the check
stays open. The RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - release-2 (cb9b1b3)
     - mh-1 (ce633f2)
   * - mutants over all modules
     - 22 of 30
     - 25 of 30 (bar 26)
   * - mutants in control logic
     - 18 of 20
     - 18 of 20 (bar 14)
   * - coverage, lines / branches
     - 99.23% / 98.65%
     - 99.23% / 98.65%
   * - worst pause latency in the bench
     - 4 cycles
     - 4 cycles
   * - cycles of runs hits_hold / scores
     - 42,000 / 11,400
     - 46,400 / 13,800

Survivors in release-2::

   1,all,survived,,"rtl/wqm_apb.sv:247: 'perform & table_read' stuck at 0 in '(tbl_busy & ~tbl_ack) | (perform & table_read)', in the logic of u_apb.tbl_busy"
   2,all,survived,,"rtl/wqm_histogram.sv:188: 'stage1_addr_q[t] == stage2_addr_q' stuck at 1, in the logic of u_histogram.g_table[0].match1"
   8,all,survived,,rtl/wqm_clock_gate.sv:8: u_histogram.g_table[0].g_buffer[0].g_group[0].u_group_gate.clk inverted at pin CLK of u_apb.g_weight[1].u_gate.u_cell
   17,all,survived,,rtl/wqm_apb.sv:240: u_apb.tbl_busy inverted
   20,all,survived,,rtl/wqm_decision.sv:84: u_decision.add2_q is never reset
   21,all,survived,,rtl/wqm_delay_line.sv:99: u_delay_line.read_en is never reset
   26,all,survived,,rtl/wqm_margin.sv:499: u_decision.ev_class is never reset
   27,all,survived,,"rtl/wqm_margin.sv:452: bit 0 of 'released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval)' stuck at 1 as the condition of 'released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval)', in the logic of u_margin.released"
   98,control,survived,,"rtl/wqm_decision.sv:220: u_decision.unevaluated[25] stuck at 0 in 'unevaluated + {31'd0, ~&unevaluated}', in the logic of u_decision.unevaluated (Yosys's $add, pin A, bit 25 of 32)"
   106,control,survived,,"rtl/wqm_align.sv:170: u_align.count_clear inverted as the condition of 'if (count_clear) begin', in the logic of u_align.acq_pos"

Survivors in mh-1::

   2,all,survived,,"rtl/wqm_histogram.sv:188: 'stage1_addr_q[t] == stage2_addr_q' stuck at 1, in the logic of u_histogram.g_table[0].match1"
   20,all,survived,,rtl/wqm_decision.sv:84: u_decision.add2_q is never reset
   21,all,survived,,rtl/wqm_delay_line.sv:99: u_delay_line.read_en is never reset
   26,all,survived,,rtl/wqm_margin.sv:499: u_decision.ev_class is never reset
   27,all,survived,,"rtl/wqm_margin.sv:452: bit 0 of 'released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval)' stuck at 1 as the condition of 'released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval)', in the logic of u_margin.released"
   98,control,survived,,"rtl/wqm_decision.sv:220: u_decision.unevaluated[25] stuck at 0 in 'unevaluated + {31'd0, ~&unevaluated}', in the logic of u_decision.unevaluated (Yosys's $add, pin A, bit 25 of 32)"
   106,control,survived,,"rtl/wqm_align.sv:170: u_align.count_clear inverted as the condition of 'if (count_clear) begin', in the logic of u_align.acq_pos"

Timed accesses
--------------

Mutants 1, 8 and 17 change only timing that the interface used to leave
free. The interface now gives the cycle in which the ``clk_ch`` half performs
an access, the buffer that a table read meeting a swap returns, and the cycle
in which the decision unit takes ``WEIGHT`` and ``MASK`` (Eastport-WQM
interface, APB transfers and Requests that meet). Each is what the frozen RTL
does. In the bench, ``pclk`` rises 3.15 ns before every second ``clk_ch``
edge, far from both edges, so a command started at a ``pclk`` edge is
performed exactly six cycles later. Such commands carry flag 0x200 in
``apb.hex``, and the bench fails one that does not start in its planned cycle.

Mutants 1 and 17 let the ``clk_ch`` half perform a table read again in every
cycle until the acknowledge, and a later read overwrites the answer. Run
hits_hold reads a counter in the cycle before a sector's last event leaves
the margin unit (cycles 5,417 and 38,455), which returns the old completed
buffer, and in or just after that cycle (7,483 and 42,615), which waits for
the new one. Both mutants fail the reads before the swap::

   ERROR cycle 5429: read 1818: 00000015, expected 00000000 (mask ffffffff)
   ERROR cycle 38467: read 1818: 00000016, expected 00000407 (mask ffffffff)

Mutant 8 clocks the ``WEIGHT[1]`` register at the falling edge of the cycle
that performs the write, so an event weighted in the next cycle already takes
the new value. Run scores starts with ``WEIGHT[1]`` at 255, writes 0 in the
cycle after a class-4 leading edge leaves the margin unit (the event keeps
255), and writes 255 again in the cycle of a class-6 leading edge (the event
takes it). ``THRESHOLD`` is one below each of those sectors' scores, so a
write one cycle early or late clears the pause, which the case generator
checks on the model. The mutant loses the first pause::

   ERROR cycle 11178: pause_req 0, expected 1 for sector 0000d104
   ERROR cycle 13800: no pause_req for sector 0000d104

The model now takes ``WEIGHT`` and ``MASK`` in cycle 1 after an event and
``CTRL.HOLD`` in cycle 0 of a sector's last event, as the RTL does. The
cases of the other ten runs came out unchanged.

Survivors that stand
--------------------

The statements in this section, that no input reaches mutants 2 and 27 and
that 25 of 30 is the most a test can reach, rest on reasoning from the RTL
and on the instrumented simulation of the twelve runs described below. No
proof of them was run (the frame-limited proofs quoted below concern
mutants 20, 21 and 26 and stop short of a verdict), so they are a reasoned
claim, not a proved one.

By that reasoning no input reaches mutants 2 and 27. Mutant 2 forwards a count between two
events of the leading-edge table in consecutive cycles. The run filter gives
every bit of a 1T run inside a session the value of the bit before it, so
edges are at least 2 bits apart and leading edges at least 4. An edge is
released at the next edge, at 9 bits or at a boundary, and the two releases
that a fall can put in one cycle are edges of opposite tables or an edge and
an end token, so the events of one table leave the margin unit at least two
cycles apart for any input, legal or not. The histogram unit bench drives that forwarding path directly. Mutant
27 writes the release at 9 bits into the first slot, over a release made
earlier in the same cycle. That happens only when a sector without edges ends at
a sync while the previous sector's last edge is still held, that is, with
two syncs within 9 bits at the margin unit. The delay line accepts boundary
events at least 2,048 cycles apart, and a ``DELAY`` write injects only a
fall, so no input gives it. A copy of ``wqm_margin.sv`` under ``build/``
that printed either condition ran all twelve runs (1T runs, early syncs,
``rec_valid`` churn, flushes and enable drops among them) and printed
neither, while it did print the four deferred releases at falls.

Mutants 20, 21 and 26 drop the reset of registers that load in every
``clk_ch`` cycle from inputs that are themselves held in reset
(``edge1_q``, the line phase, the released event of a reset margin unit).
The reset synchronizer keeps the internal reset low for at least two edges,
so each register holds its reset value before the reset ends. Between the
asynchronous assertion and the first edge the old value reaches only
registers held in reset, a clock gate of a score register held in reset and
the read port of a delay-line macro whose data is discarded, and no port.
The bench already checks ``pause_req`` and ``pause_sector`` in every cycle
of each reset, 7 ns after the assertion and before the next edge, and in the
cycles after the release, while run reset_ch keeps the samples and a session
live through its reset. The proofs of 20 and 26 stop at their frame limit
rather than at a difference, and that of 21 finds one only at the macro's
read pin::

   No output failed in 7 frames.  Time =     0.03 sec
   Reached limit on the number of timeframes (8).

   Output 0 of miter "proof_proof_miter" was asserted in frame 4. Time =     0.01 sec
   Networks are not equivalent.

In the control draw, 98 needs 2^25 unevaluated sectors. Mutant 106 takes
the acquisition's bit position from the cycle before the session's sync,
which differs only if ``DELAY`` bit 0 changes there, and the flush of that
write cancels the acquisition.

With the draw fixed, 25 of 30 is, by the reasoning above and not by a
proof, the most that a test can reach, so no further attempt was made.

Checks and what was not run
---------------------------

Before mh-1, hand-edited copies of ``wqm_apb.sv`` for mutants 1, 17 and 8
(under ``build/``, not kept) failed hits_hold or scores, and the unchanged
RTL passed all twelve runs. The phase check failed as intended when the
planned cycles of the two ``WEIGHT[1]`` writes were moved by one::

   ERROR cycle 9323: command at cycle 9322 started in cycle 9323

The model tests pass (25, two of them new). ``signoff run --only gatesim``
(build/signoff/mh-gates) passed all twelve runs on the synthesized netlist
from all four starts. The final netlist was not simulated, because the
second ECO round's layout was not in this build tree, and nothing beyond
the function group was run.

function-1.1g: the check passes
-------------------------------

Run function-1.1g is ``signoff run signoff/wqm.toml --only
lock,design,bench,coverage,mutants -j 1`` with ``signoff`` 1.6d at commit
def208e, whose RTL differs from ce633f2 by the delay-line register of commit
92376ea. The check now sets mutants 2 and 13 aside by its rule (each changes
only a RAM's idle pins, unused reads, the order of words or scan mode) and
draws others in their place, and the bench catches 26 of 30 over all modules
and 18 of 20 in control logic, so the mutant check passes and its pending row
is gone. Whether the rule or the changed RTL set mutant 2 aside was not
examined. The survivors are 20, 21, 26 and 27 over all modules and 98 and
106 in control logic, as in mh-1 less mutant 2; the reasoning above for each
still stands. The extra run ``delay_parity`` is not one of the bench runs that
the check uses.


function-1.1h: mutant 2's proof runs out in some runs
----------------------------------------------------

A CI run of commit f6edd93 failed the mutant check with 25 of 30 over all
modules: mutant 2 was not set aside but stayed a survivor. The rule that sets
it aside rests on a proof (``yosys-abc`` with ``pdr``) that ``signoff`` runs
under a fixed limit of 18 s of CPU time. On this machine the proof ended in
14.3 s (``-j 8``, nothing else running) and in 14.9 s (``-j 4``), and in three
other runs it stopped at the limit::

   9 : 0 163 62 91 139 276 378 335 444 1084     192   804     16.00 sec

The project's ``patience`` multiplies the command's time-outs but not this
limit: at ``patience`` = 8 the proof ran under ``prlimit --cpu=18`` as before,
so that change was taken back. Load is not the cause either. A CI run on an
idle machine at ``-j 4`` ran out as well, while a run at ``-j 8`` proved it.
The logs show the proof taking one of two paths on the same RTL and
configuration, told apart by their first ``pdr`` frame, and only the first
ends within the limit::

   4 : 0 9 13 22 33        13    74      0.18 sec     (proved at 14.3 to 15.2 s)
   4 : 0 155 39 32 37      18   248      0.26 sec     (16.4 s at the limit)

Of twelve runs of the check, here and in CI, five set mutant 2 aside and
seven did not. The item is therefore
open as a ``tool:`` row (``wqm:mutants:all``), under which a run that sets
mutant 2 aside passes with a note and one that does not reads open. The
histogram unit bench stands in for it: ``tests/run_histogram_tb.sh`` runs the
bench again on a copy of ``wqm_histogram.sv`` with table 0's forwarding compare
stuck true and requires it to fail, which it does with 2,090 errors. Mutant 2
stays unreachable from the ports by the reasoning above, so the top-level
bench has no better test for it.

The survivors 20, 21, 26 and 27 were examined again with a probe bench of the
same top outside the repository, over all thirteen runs. Boundaries reached
the margin unit at least 2,046 cycles apart, apart from one sync followed by
the fall that a ``DELAY`` flush injects one cycle later in run
``delay_parity``; there the fall releases both the held edge and the end token
at the boundary, so line 452 never runs with a release already taken. Eight
copies of the ``reset_ch`` case with the channel reset asserted in each of
cycles 3,034 to 3,041, where the probe saw ``add2_q`` and ``read_en`` at 1 and
a valid event with a non-zero class, passed with mutants 20, 21 and 26 on and
off. Those copies were scratch files and are not kept.

Run ``delay_parity`` now runs as an extra bench of sign-off
(``[[extra_bench]]`` in ``signoff/wqm.toml``), so coverage and the mutant
check take it: line coverage rises from 99.23 to 99.62% and branch coverage
from 98.65 to 98.92% (run function-1.1h, ``-j 4``), and the mutant figures
are unchanged, 26 of 30 and 18 of 20 with mutants 2 and 13 set aside. An extra
bench has no gate simulation and does not count at a release.

function-1.1i: two faults that passed CI, and their tests
---------------------------------------------------------

Two one-line faults passed every CI test at commit 22741c5: ``GAIN`` read
back without bit 7 (``read_value[6:0] = cfg_gain`` in ``wqm_apb.sv``), and
the detector's ``path4_q`` left out of the reset branch in ``wqm_viterbi.sv``.
Each was applied to a scratch copy of the RTL outside the repository and the
testbench built with Verilator on it. The state 4 fault passed all fourteen
runs (the twelve bench runs, ``delay_parity`` and the new ``reg_bits``),
``reset_ch`` and its reset in mid-run among them. The ``GAIN`` fault passed
the thirteen earlier runs and failed ``reg_bits``::

   ERROR cycle -8917: read 0024: 0000007f, expected 000000ff (mask ffffffff)
   ERROR cycle -5029: read 0024: 0000002a, expected 000000aa (mask ffffffff)

``reg_bits`` (``case_reg_bits`` in ``tests/gen_cases.py``) writes every
configuration register in three rounds and reads all of them back after
each, so that every bit is read as 1 and as 0 and a write that lands in
another register shows. The other cases regenerate byte for byte with it.

The four-state reset simulation had never enabled the block, so a data-path
register without a reset stayed unknown inside it. Its bench now enables the
block after the resets, drives a session of two sectors whose read-back
follows the recorded bits, which locks at offset 14 and completes its second
sector, and reads the registers and table words that the session sets. On the
RTL every output stays known; with the state 4 fault ``ACQ_MIN`` and
``MISMATCHES`` read ``00000Xxx`` and ``0000xxxx``::

   FAIL apb_prdata: unknown in 6 of 7537 samples, first at 60075.0 ns

The same simulation was run on scratch copies without the resets of
survivors 20 and 21 (``add2_q``, ``read_en``) and with every field of
``event_q`` but ``class_code`` reset (survivor 26). All three passed with
every output known, as the reasoning in "Survivors that stand" expects. With
the whole of ``event_q`` unreset, ``pause_req``, ``pause_sector`` and
``apb_prdata`` went unknown, which is not one of the drawn mutants.

Both faults are now ``[[fault]]`` entries of ``signoff/wqm.toml`` with their
patches in ``tests/faults/``, so sign-off's ``faults`` check applies each to a
copy of the project and requires its test to pass there without the fault
and fail with it. Run function-1.1i is ``signoff run signoff/wqm.toml --only
lock,design,bench,coverage,mutants,faults -j 4`` on the content of commit
604433a, before it was committed. ``faults`` passed 2 of 2 in 22 s. Coverage is
unchanged at 99.616% of lines and 98.922% of branches, since ``reg_bits``
reaches no line or branch that the other runs leave. The mutant check read
25 of 30 and 18 of 20 and stayed open on its ``tool:`` row, since this run did
not set mutant 2 aside; its survivors were 2, 20, 21, 26 and 27, and 98 in
control logic.

function-1.1j: run restart
--------------------------

The state 4 fault shows at the ports only in the first pairs that a
restarted detector puts out: the states that do not follow state 4 keep their
own zero metrics, so a stale metric that counts against state 4 costs at most
one branch's difference, and one that counts for it makes every survivor
start from state 4, after which all metrics move by one offset. With the
designed equalizer the first samples after a restart are near the middle
level, which a start from state 4 fits as well as any, so in 52 scratch
cases with the reset moved over 600 cycles (the stale metric anywhere from 38
to 1011) the detected pairs of the fault and of the RTL were equal. With the
equalizer's first tap at 64 and the others at 0 the first sample is the
read-back level: with the stale metric at 684, 769, 772 or 871 of 1,024, which
count for state 4, one pair changed, 25 cycles after the enabling write was
seen, and at 954 and 964, and at 157, which counts against it, none did.

Run ``restart`` (``case_restart``) therefore resets the channel 900 cycles
into a session's second sector, where the stale metric would be 772,
reprograms the block with that equalizer, and times its enabling ``CTRL``
write so that the next session's acquisition window opens in the cycle
before that pair leaves; the generator asserts that alignment and failed when
the sync was moved one cycle. The RTL passes, and the RTL with the fault
fails::

   ERROR cycle 5513: read 0018: 00000001, expected 00000000 (mask ffffffff)

The same scratch cases found a difference between the reference model and the
RTL. After a reset the model steps its detector on the seven zeros of its
front-end pipeline before the first sample arrives, so in the seven cycles
before the first pair leaves it can put out pairs where the RTL holds
``det_bits`` at 0, as the specification's detector section says. With the sync
24 and 30 cycles before the enabling write, so that the window opens in those
cycles, the model expected ``ACQ_MIN`` 2 and 8 and the RTL gave 1 and 6, and
both cases passed against a scratch copy of the model that skips those seven
steps. The model is not changed here; the difference is listed in the README,
and run ``restart`` opens its window after those cycles.

Run function-1.1j is ``signoff run signoff/wqm.toml --only
lock,design,bench,coverage,mutants,faults -j 4`` at commit 75c4cb8. ``faults``
passed 3 of 3 in 24 s (the state 4 fault now has two items, the bench run
``restart`` and the four-state reset simulation). Coverage is again 99.616% of
lines and 98.922% of branches. The mutant check read 25 of 30 and 18 of 20,
open on its ``tool:`` row since mutant 2 was not set aside, with survivors 2,
20, 21, 26 and 27, and 98 and 106 in control logic.
