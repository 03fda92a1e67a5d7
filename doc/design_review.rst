Design review
=============

The plan was reviewed by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. A second review of the plan
added the cases R2-1 to R2-4, a reading of release 1.0's sign-off
reports against the specification added M-1, and a reading of release
1.0.1's records against the specification's known risks, and of the release
1.0.2 plan, added R4-1 to R4-6. Readings of release 1.0's sign-off inputs
and of release 1.0.2's records against the release 1.1 plan added R3-1 to
R3-5 and R5-1 to R5-5, and a reading of the release 1.2 plan against
release 1.1's records added R6-1 to R6-5. Each row gives the failing case, its severity,
the fix (or the reason for none) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Band 0 with an opaque black first row: pixel 0 matches the cleared
       left register and pixel 1 the cleared history at d = W, so a copy
       reaches before the first decoded pixel.
     - high
     - A comparator, the left one included, is enabled only while
       d <= position (specification, "Comparators and runs").
     - tests/cases DR-1 images (W = 8 and 1440, H = 1 and 6), decode
       test; top bench run ``test=dr1``
   * - DR-2
     - Two pixels four apart hash to one bank; a stall that froze every
       stage made the same read meet the same write-back again, forever.
     - high
     - A write-back uses any free cycle of its bank in its four-cycle
       window and wins only in its last cycle, completing during the
       one-cycle stall.
     - assertion in ``kwle_hash`` (one-cycle stall, write-back within four
       cycles); engine bench; watchdog in every run
   * - DR-3
     - Band sizes counted code lengths only (a length-100 copy has 5 extra
       bits), and a one-symbol alphabet was given one bit.
     - high
     - Size = count x (code length + extra bits); one used symbol gets
       length 0 and a one-symbol simple code.
     - band offsets against the bits packed in pass two (top bench); opaque
       screenshot and long-copy cases decoded
   * - DR-4
     - A way's first history read at d = 2,048 came after the new pair had
       been written into the same slot.
     - high
     - Pixels are written to the banks only after the compare stage; the
       newest L pixels come from a flop window.
     - DR-4 cases (d = 2,040 to 2,048; W = 2,048 alternating rows); top
       bench run ``test=dr4``
   * - DR-5
     - H = 19 left a band with no rows and no tlast; at W = 8 one output word
       held several bands and was overwritten at each seam.
     - high
     - Bands of floor(b*H/6) rows; an empty band is done at once with size 0;
       shared words are merged by address and written once.
     - H = 1 to 30 cases; top bench run ``test=dr5``
   * - DR-6
     - Eight 16.72 um macros in one row do not fit a 125 um engine.
     - high
     - Four facing pairs; outline derived with the macros placed.
     - engine floorplan run; floorplan check script
   * - DR-7
     - A 35 um spine is lower than an upright 256x64 and its buses fill M4
       and M6 to 87%.
     - high
     - Spine of about 55 um, die about 424 x 283 um.
     - top floorplan; global route of the top
   * - DR-8
     - Head-of-line blocking on the shared stream with two-beat buffers
       gave 3.93 pixels a cycle.
     - high
     - One-beat band rotation, four-beat ``inbuf``, at most 0.40 lost cycles
       a pixel in an engine's worst band.
     - model throughput study (runs/); workload run ``FIGURE
       pixels_per_cycle``
   * - DR-9
     - Hold repair at the 1,157 macro inputs adds 2,300 to 5,800 buffers.
     - medium
     - Synthesized engine aims at about 22,000 cells; macros' clock pins on
       the register tree.
     - placed cell counts in the runs table
   * - DR-10
     - The cell ceiling (50,000 and 32,000) is twice the estimate.
     - medium
     - Not changed: the ceiling only catches a runaway netlist. The planned
       sizes are compared in the README at every synthesis.
     - synthesis cell report
   * - R2-1
     - Where runs keep failing, each pixel's bucket brings up to four new
       distances, each needing a history word at once: about 2.1 cycles a
       pixel on the busiest bank.
     - high
     - Each way holds a 12-bit position and a 4-bit pair tag; a candidate
       reads the history only when its tag matches.
     - model cycle estimate on photo-like and text bands; engine bench
   * - R2-2
     - A core reset in the middle of a write burst leaves the NoC port
       expecting the rest of the burst.
     - high
     - The writer issues an address only with all its beats held;
       ``CTRL.ABORT`` completes open bursts and reports ``IDLE``; the
       interface requires ``rst_n`` only when idle or together with the NoC
       port and the DMA.
     - top bench runs ``test=abort`` and ``test=reset_core``
   * - R2-3
     - The asynchronous assertion of reset reaches synchronous-reset flops
       at an arbitrary point in the period.
     - high
     - The synchronizer's output passes two more plain flops, so both edges
       are timed; the minimum reset length covers them.
     - ``kwle_reset_sync``; timing of the reset nets in sign-off; reset runs
       at the minimum length
   * - R2-4
     - Nothing kept the kit update within the 4% ECO limit.
     - high
     - The banned cells are left out of synthesis and every later
       optimization of the frozen design; their count is reported from the
       first synthesis.
     - synthesis banned-cell report; timing with the raised capacitance
       (not run yet)
   * - M-1
     - Macro power counted twice: sign-off adds the specified macro power to
       the power of the kit's macro views, whose clock pins carry a fixed
       energy (2.85 mW a 256x64, about 5.7 mW a register file, 0.13 mW
       leakage each). The engine counted its macros at 84.7 mW of 96.4 mW,
       and each engine entered the top's drop at three times its specified
       current.
     - high
     - Power and drop read build-time copies of the three macros' views
       with timing kept and power removed, so each macro counts exactly its
       specified figure; the own drop checks read each engine's power from
       its sign-off report.
     - ``make signoff`` runs s10, st12, se6 and ste6: macro power 20.06 mW
       an engine (19.70 specified and 0.36 of output switching) and 6.45 mW
       for the top's four SRAMs; engine 31.76 mW, top 218.98 mW, top drop
       0.74% (runs/macro_power.rst)
   * - R4-1
     - The kit update's ECO left the update's coupling exposure at the spine
       as it found it: with every coupling capacitance doubled at SS the
       flat worst setup went from -83.4 ps and -2,803 ps TNS frozen to
       -146.6 ps and -27,629 ps after the ECO, on the spine's paths, and
       the top after the ECO was not signed off.
     - high
     - A coupling repair as a stage of the ECO at both levels, after a
       diagnosis by level, net class and cause, within the ECO's rules
       (``flow/coupling.tcl``).
     - run xd1 (runs/coupling_diagnosis.rst); runs cr0 to cr7
       (runs/coupling_repair.rst); ``make signoff`` runs s12, st14, se8
       and ste8 with the bound step (runs/signoff_1_0_2.rst)
   * - R4-2
     - The late launch leaf of ``u_ingress.skid_valid`` (65 ps, frozen
       too) would meet the worst figure if corrected, without repairing a
       coupled net.
     - high
     - The leaf stays for release 1.1's clock-tree work; the repair works
       on the listed coupled nets only, and the record gives each worst
       path's growth from coupling grounded once to doubled.
     - run xd1 (worst path by stage); the bound before and after by net
       class (runs/coupling_timing.rst)
   * - R4-3
     - An ECO edited in place would leave 1.0.1's ECO layouts unbuildable.
     - high
     - ``RELEASE`` chooses the release; the coupling repair is a stage of
       its own in ``ECO_DIR/LEVEL/coupling`` with its own checkpoint, and
       sign-off's ECO configurations follow it (``release_dir``).
     - ``make layout-digest`` in run s12's ``make signoff``: the 1.0.1 ECO
       layouts rebuilt from the 1.0.2 checkout equal release 1.0.1's
       digests (runs/layout_digests.txt)
   * - R4-4
     - The hold target was the data nets' figure (-16.4 ps), 1.9 ps looser
       than the bound on every net (-14.5 ps frozen).
     - high
     - Hold targets of -14.5 ps on every net and -16.4 ps on data nets, and
       sign-off's hold no worse than the frozen design's +8.6 ps.
     - ``make coupling-bound`` in run s12's ``make signoff``; se8, ste8
   * - R4-5
     - "No other change" conflicted with the repair of limits, hold and
       setup that a resized driver can call for.
     - medium
     - Such changes are allowed and written as a class of their own
       (limits and hold) within the change budget.
     - ``coupling_changes.txt`` and the change report's tables by class
   * - R4-6
     - Nothing checked the bound, and its worst paths cross the engine's
       boundary, which neither level's ECO session sees whole.
     - medium
     - ``make coupling-bound`` compares the bound with its targets in each
       mode and fails on a miss (seen failing in ``make ci-scripts``); the
       repair's nets come from a net list that ``make coupling-nets``
       derives from the 1.0.1 ECO layouts' flat timing.
     - run s12's ``make signoff``; ``make coupling-nets`` (the lists equal
       the committed ones)
   * - R3-1
     - The top's hold-buffer baseline came from an earlier layout (run t19,
       2,683 hold buffers) and not from the signed-off top (st10, 1,511).
     - high
     - The baseline is the cell breakdown of the signed-off layouts of
       release 1.0.2, frozen and after the ECO, by class and by driver.
     - run cb1 (runs/baseline_1_0_2.rst), beside 1.1's figures in
       runs/release_1_1.rst
   * - R3-2
     - The engines' input budget and the writer's hold pull on one skew:
       moving the engines' pins later shrinks the budget, and the budget
       must also cover ``tbl_*`` and ``bits_credit``.
     - high
     - The top's tree is settled first. The writer's queues get a clock
       branch of their own; the engines' pins stay where the tree puts
       them. The budget is derived afterwards from every launch into all
       six engines' data inputs at FF and SS (``make input-budget``).
     - ``make input-budget`` and ``make flat-timing-1-1`` in ``make
       signoff``; the cell breakdown counts no top hold buffer into an
       engine pin (runs/release_1_1.rst)
   * - R3-3
     - One hold-buffer target for the engine could not be met with 728
       buffers needed at the macro inputs.
     - medium
     - A target for each class, from the trial runs of release 1.1.
     - runs/release_1_1.rst, "Hold buffers by class"
   * - R3-4
     - Editing the constraints, clock-tree script and kit settings in place
       would leave the released layouts unbuildable.
     - high
     - Release 1.1's constraints (``constraints/release_1_1``), settings and
       clock plan (``flow/release_1_1``) and sign-off configurations
       (``*_1_1.toml``) are files of their own, chosen by ``RELEASE``.
     - run rb1: ``make rebuild-1-0-2`` from the 1.1 checkout, all twelve
       final DEF and GDS files equal to the recorded digests
   * - R3-5
     - The crosstalk target allowed the figure after the ECO, and the late
       launch leaf of ``u_ingress.skid_valid`` and the hold bound had no
       target.
     - high
     - Superseded by R5-1 and R5-4: targets no worse than release 1.0.2
       after its ECO in every mode, hold included; the clock plan hangs
       the launch flop where its capture flops clock.
     - ``make coupling-bound-1-1`` in ``make signoff``
   * - R5-1
     - A fresh layout closed on sign-off's timing alone would miss the
       coupling bound, and 1.0.2's coupling stage, net lists and factors
       belong to its ECO.
     - high
     - Release 1.1 has a coupling stage of its own from each level's routed
       database, on net lists that ``make coupling-nets-1-1`` derives from
       1.1's routed layouts and under factors fitted again on them.
     - ``make coupling-bound-1-1`` in ``make signoff``; the net lists equal
       the committed ones; runs/release_1_1.rst, "Coupling"
   * - R5-2
     - Delaying the engines' clock pins would bring back the input hold
       buffers and delay the launch of the bound's worst path.
     - high
     - The queues are mended on their own branch. A trial that hung the
       engines' pins earlier, each through a buffer of its own, left the
       east engines late and put 1,452 hold buffers into the writer, so
       the pins stay where the tree puts them and the input budget is
       taken from that tree. This misses the plan's aim of no later than
       in 1.0.2 for four of the six engines (listed in the README).
     - clock arrival by group before and after in runs/release_1_1.rst
   * - R5-3
     - The hold target was the frozen figure, not 1.0.2's after the ECO.
     - medium
     - Hold targets of engine +9.8, top +10.4 and flat +9.8 ps, as goals
       of 1.1's sign-off configurations.
     - sign-off of ``kwle_engine_1_1`` and ``kwle_top_1_1``; ``make
       flat-timing-1-1``
   * - R5-4
     - The hold bound's worst paths (stream inputs into
       ``u_ingress.main_data``) keep only the padding sized for the
       original kit, and an engine input budget measured with coupling
       grounded adds such paths.
     - medium
     - The top's layout pads the stream inputs 25 ps beyond their port
       budget (``constraints/release_1_1/kwle_top_layout.sdc``); the input
       budget is measured with coupling left out.
     - the hold bound in ``make coupling-bound-1-1``; ``make input-budget``
   * - R5-5
     - The input-path hold-buffer target had no measure: the breakdown
       classed hold buffers by what they drive.
     - medium
     - The breakdown classes each hold buffer by the driver its path starts
       from, seen failing on a written case, and ran on 1.0.2 first.
     - run cb1; the same breakdown on 1.1 in runs/release_1_1.rst
   * - R6-1
     - Every release synthesized from the one RTL list, so a change to the
       history unit would break the rebuilds of 1.0.2 and 1.1 and, with a
       new output, 1.1's bench.
     - high
     - Release 1.2's changed modules are files of their own
       (``rtl/release_1_2``), named by 1.2's RTL list and design files
       alone; 1.2's expected outputs and lost cycles stand in
       ``tests/cases_1_2``, and each release's bench reads its own.
     - runs rb2 and rb3: ``make rebuild-1-0-2`` and ``make rebuild-1-1``
       from the 1.2 checkout against the recorded digests
   * - R6-2
     - The plan's area allowance did not fit the outline that it keeps.
     - high
     - The engine keeps 1.1's outline (the floorplan takes 1.1's core),
       and the mechanisms were ranked by area: the history fold and the
       second early word were left out (runs mc3, ea5), and four duplicated
       registers were shared. The netlist fills 3,948 of 7,497 um2
       (52.7%).
     - ``check-engine-1-2`` (53% within half a point, die kept) in ``make
       signoff``
   * - R6-3
     - 1.1's flow would repeat the top's hold, clock-power and shift-bound
       misses.
     - high
     - The top's hold aim is 15 ps; the queues come off the clock before
       the tree is built (clock power read by group at the tree stage);
       a coupling-stage step sizes the reset's bound paths with shift mode
       timed on their endpoints alone. The clock network still misses
       6.63 mW (listed in the README).
     - runs tc1 to tc9 and cs1 to cs4 (runs/top_closure_1_2.rst); sign-off
       hold of ``kwle_top_1_2``; ``make coupling-bound-1-2``
   * - R6-4
     - The bucket banks alone can exceed the budget on periodic content.
     - high
     - The class bench prints bucket and history losses apart, and the
       model compares a longer bypass with the skip rule; release 1.2 skips
       the bucket inside copies of 64 pixels or more.
     - runs bc1 (1.1) and bc2 (1.2), mc1 to mc3
   * - R6-5
     - Random 32-bit content meets the write port's bound in pass two.
     - medium
     - The random class is opaque (24 bits a pixel), and pass two is judged
       only for classes within 32 coded bits a pixel (all of them here).
     - the top's class frames in runs bc1 and bc2
