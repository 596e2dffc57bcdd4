lleida-pwe design review
========================

The plan was reviewed by working concrete cases through it, against the requirements alone.
Each finding below has a failing case that was shown step by step, and the plan was changed
as its fix says before design work went on. A second review of the changed plan worked
through commits, AAL5 discards and the first cycles after a reset and gave the R2 findings.
Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With a two-cell queue per engine and each engine capped at its exact share, three
       cells in a row for one engine stop the cell bus for about 9 cycles that are never
       recovered. Numbering VCs by port (``32 * port + k``) with ``v % 4`` put every port's
       first VC on engine 0, a quarter of the rate.
     - high
     - A shared pool of eight cells in the intake. A waiting cell takes any free issue slot
       (peak about one cell per 9 cycles), AHB and sweep keep one operation in 32, and the
       engine index XORs every ``log2(ENGINES)``-bit field of the VC.
     - ``+test=workload``, ``+test=random_order``, ``+test=port_major``. Cycles per cell
       from the workload run, limit 4.0.
   * - DR-2
     - A 28-cell packet is streaming when ``pkt_ready`` falls. Eight rows are already in
       the read pipeline and the two-entry skid holds two, so the packet leaves truncated
       with a valid sequence number.
     - high
     - A landing FIFO of at least 12 rows after the builder data register. A read is issued
       only while the free entries exceed the rows in flight.
     - ``+test=pkt_ready_toggle``, holds of 1 to 20 cycles, every byte checked and the rate
       measured.
   * - DR-3
     - A 45-byte SDU makes a 96-byte PDU whose second cell holds only pad and trailer. A
       descriptor of cell count and last-cell bytes sends 3 pad bytes or leaks a slot, for
       7 of every 48 lengths, and the leak empties the buffer.
     - high
     - The descriptor carries the 14-bit SDU length and the cells to walk. The builder walks
       and frees every cell and sends exactly the SDU length.
     - ``+test=sdu_lengths``, every length from 1 to 96 and lengths near 192 cells, with
       ``FREE_SLOTS`` read back as 2,048 at idle.
   * - DR-4
     - A core reset during a counter read clears the acknowledge while the request is up,
       so the fabric side returns 0 with OKAY or replays the access into the table clear. A
       fabric reset while a write waits in an engine lets the old acknowledge answer the next
       access, whose write is lost.
     - high
     - The crossing's core half is reset by ``hresetn`` synchronized to ``core_clk``. While
       the core is in reset or clearing, it answers at once with an error. After its reset
       the slave waits for the acknowledge to be low. An access already with an engine
       completes and its answer is dropped. Reset lengths of 8 ``core_clk`` and 32 ``hclk``
       cycles cover the service time and both synchronizers.
     - ``+test=resets``, each reset alone and both together, in mid-traffic, at the minimum
       length, in every cycle of the handshake, with an access in the first cycle after each
       reset.
   * - DR-5
     - The traffic manager holds ``pkt_ready`` low and one-cell packets fill the
       256-entry descriptor queue. The engine closing the next packet stalls before its
       write-back, so no AHB operation for its VCs issues and even the counter reads that
       would show why hang.
     - high
     - The closing operation completes and parks its descriptor in a one-entry register.
       While it is full the engine issues no cell or sweep visit but serves AHB. The data
       phase is bounded at 25 ``hclk`` cycles.
     - ``+test=ahb_stall``, ``pkt_ready`` low past the queue's fill time while every VC of
       one engine is read, with an assertion on the access time.
   * - DR-6
     - VC 100 holds 10 N-to-one cells when its mode becomes one-to-one, and the packet is
       sent as 49-byte cells cut from 52-byte slots. Disabling a VC leaves its slots held,
       and eleven SDU VCs disabled with 186 cells open hold 2,046 slots. Separate word
       writes let a packet carry a new tunnel label with an old PW label.
     - high
     - Static words are staged and committed in one engine operation on the write of word
       3. A commit that disables the VC or changes mode, labels, TTLs, cell count or SDU
       limit first closes the open packet under the old configuration (a counted discard in
       SDU mode). State is read-only except ``seq``.
     - ``+test=reconfig``, reconfiguring and disabling VCs with 1, 27 and 186 cells open,
       every packet checked and ``FREE_SLOTS`` back to 2,048.
   * - DR-7
     - Over a bank row only M6 runs horizontally, 1,312 tracks. Four private 256-bit write
       buses and four pair returns need about 2,160 wires at the spine edge, 82% of two
       rows, and about 22,000 select and repeater cells.
     - high
     - One write bus per half selected in the spine, one AND-OR return bus per bank row, a
       15 um cell-free channel between the bank rows, and a wire count at every cut. The
       fullest cut is now the engine row at 56%.
     - Track count in the specification, section "Wires and tracks", global routing with no
       gcell edge short of tracks, and the crossbar cell count from the first synthesis,
       recorded in ``runs/``.
   * - DR-8
     - After a reset, fresh slots in a 64-VC rotation put every cell of a VC's first packet
       in one bank. The builder then reads that bank 56 times in a row, and because reads
       always won, engine writes to it wait up to 56 cycles and back up to ``cell_ready``.
     - medium
     - A write that has waited one cycle wins its bank and the read waits one cycle, with
       the latency from the registered request kept at five. Fresh slots are handed out so
       that successive cells of one VC go to different banks.
     - ``+test=first_packets`` at full rate after reset, and an assertion in every run that
       a write is granted within 16 cycles.
   * - DR-9
     - The plan asked for a bump array but gave none, so the 3% static drop could not be
       checked, and feeding every top strap shows well under 1%.
     - medium
     - Feed points are 16 um flip-chip pads, VDD and VSS each on a 50 um pitch, staggered,
       each feeding the M9 straps under it.
     - The sign-off drop analysis with those sources, at most 3% on each rail.
   * - R2-1
     - A commit must close a packet while the engine's parked descriptor register is full.
       The second descriptor has nowhere to go, so the engine either stalls the access, as
       in DR-5, or loses the descriptor with its slots and sequence number.
     - high
     - The commit is refused with an AHB ERROR and changes nothing. Software retries the
       word 3 write, and other AHB operations continue.
     - ``+test=reconfig`` with ``pkt_ready`` held low until a descriptor parks, then the
       refused commit and its retry, and ``+test=ahb_stall``.
   * - R2-2
     - Damaged SDUs are held until their end. With 64 ports sending 40-cell SDUs
       interleaved, the buffer fills before any SDU ends, every SDU loses a cell, and AAL5
       delivery starves until the timers fire.
     - high
     - At an SDU's first refused cell a discard descriptor for its stored chain is queued
       at once and ``discarding`` is set, so none of its remaining cells is stored. The SDU
       counts once.
     - ``+test=thresholds_timers``, the 64-port interleaved case, checking that delivery
       resumes and each SDU counts once.
   * - R2-3
     - Changing a live VC's cell count cleared its running state with the sequence number,
       so the far end saw the sequence restart at 1 and dropped packets as out of order.
     - medium
     - A commit never clears ``seq``. Only the table clear after a core reset and an AHB
       write of state word 3 change it.
     - ``+test=reconfig``, cell count changed on a live VC with the sequence checked across
       the change.
   * - R2-4
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` rises was accepted on the
       bus while the slave's synchronized reset was still asserted, and it was lost.
     - high
     - The slave captures address phases whenever the raw ``hresetn`` pin is high and holds
       ``hreadyout`` low in that data phase until it is out of reset and has served it.
     - ``+test=resets``, an access in the first ``hclk`` cycle after each ``hresetn``
       release.

ECO 1
-----

The change to revision 0x50570101 and its ECO plan (``doc/eco.rst``) were reviewed in the
same way, by working cases through the patched RTL, the ECO scripts and a run of the whole
ECO. The first finding came from the testbench, written from the specification, before the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-0
     - A commit of mode 1 with ``cell_count`` 0 is answered ERROR, and then the VC reads the
       refused word back and its open packet has closed. The range check set ``refused``,
       but ``to_engine`` was still set, and the engine request is issued from the serve
       state without looking at ``refused``. In 1.0 the two could never be set together.
     - high
     - The range check also clears ``to_engine``, so no engine operation is issued.
     - ``+test=commit_ranges``: every refused case reads both records back unchanged and
       checks the open packet's close.
   * - E1-1
     - A design that also range-checks writes of state word 3 passes every run: the bench's
       only ``seq`` write, 0xFFFE0000, reads as an in-range word 3 (mode 3, ``sdu_max``
       192). A write of ``seq`` = 0x4000 would be refused.
     - low
     - The range check applies to static word 3 only (``~access_addr[15]``), which the
       design already does. The bench writes ``seq`` values whose data would be out of
       range as a static word 3.
     - ``+test=commit_ranges``, state word 3 writes answered OKAY and read back
   * - E1-2
     - The plan said that the removed fill cells are named as exceptions to sign-off's
       placement check. They are not, and the check does not count fill: a run without
       exceptions flagged only the one removed gate.
     - low
     - The plan names only the removed gate, listed under ``except``.
     - ``signoff run signoff/pwe_eco.toml --only frozen``
   * - E1-3
     - Without the router's netlist update, the stage's own cone copy adds 64 cells and
       removes 60 for these three registers, over the goals of 40 and 10.
     - low
     - None in the design. The plan says that the copy without the update misses the goals
       for ECO 1, so the goals fail if the stage ever runs without it.
     - the goals of the ECO's sign-off configuration
   * - E1-4
     - The synthesis of the ECO's reference called itself without end, since the inner
       make's synthesis rule had the same target as the outer make's rule for the
       reference.
     - low
     - The outer rule is left out of the inner make.
     - ``make eco_synth`` in a clean clone, and CI
   * - E1-5
     - The difference of the two netlists, read from the checker's diagnosis, left between
       3,813 and 67,704 points undecided in five runs, so the changed registers were not
       known for certain.
     - medium
     - A paired-register search that lists every point that differs or stays open, with
       the ECO stopping unless none is open.
     - every ECO run; the list is ``u_csr.refused``, ``u_csr.to_engine`` and
       ``u_csr.xrdata[0]``

Checked and found sound: the range check's fields and bounds, one answer whatever refusals
meet, no staging, counter or engine change on a refused commit, a core or fabric reset in
each cycle of a refused access, the AHB answer on ``hclk``, the new paths' timing (setup
+19.9 ps or more at SS, hold +70 ps or more at FF in the reviewed layout), equality of the
target and ECO netlists with the reference, and that no start cell moved, was resized or
changed its clock, scan enable or scan input. The testbench cannot see whether a refused
commit takes an engine operation, a refused commit meeting a reset, or the refusal's
latency. It runs RTL only, so the netlist rests on the equivalence checks.

Release 1.2: area and power
---------------------------

The plan's section "Area and power" was reviewed against the requirements and the run
records, by working the estimate, the moved hold margin and the reordered chains through
the layouts built so far. No layout had combined the plan's changes when it was read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A2-1
     - Setup at SS has no path to +10 ps shown. Run area-1 ended at +3.5 ps in the flow,
       area-3 at -2.3 ps and area-4 lost 6.9 ps, so the changes added together give about
       -9 ps in the flow, and the flow can read setup 7.1 ps better than sign-off.
     - high
     - The estimate gives setup as measured on the combined layouts, and a tree without
       gate copies is no longer a next step. The combined layout is timed by sign-off
       before the first full run.
     - runs area-5 and later; ``signoff run --only slack`` on the chosen layout
   * - A2-2
     - The estimate takes more than the runs measured. Run area-1's net saving is 4,261
       cells and 192 um2, not 7,700 and 350, and it added 1,665 hold buffers; the delay
       cells' 600 um2 came mostly from scan-link buffers that the reorder removes anyway.
       Recomputed, area comes to about 20,900 um2, hold buffers to about 7,700 and added
       buffers and inverters to about 25,900, over both bars.
     - high
     - The estimate is recomputed from each run's net figures in the order the changes are
       applied, and its power column is marked as resting on no workload run.
     - ``make layout_cells`` on each combined layout; sign-off's power on the chosen one
   * - A2-3
     - The memory clock pins got 16 ps of hold uncertainty and the repair adds its 5 ps
       margin on top, 13 ps in hand against 8 ps before, so those ends get more buffers.
       The plan also put about 2,700 hold buffers at memory pins, where run cells-1 gives
       1,960 directly and 2,744 through inverters.
     - medium
     - The memory clock pins get 11 ps, so that with the 5 ps margin 8 ps stays in hand
       beyond the constraints' uncertainty. The figures are corrected.
     - runs area-8 and area-12, hold buffers by end class
   * - A2-4
     - Nothing named closes the power gap of about 2.2 mW. The tree without gate copies
       saves about 0.9 mW by the router's estimate and costs setup, and there is little
       slack to recover.
     - medium
     - Power is given as a projected miss until sign-off's power analysis of the combined
       layout reads it.
     - ``signoff run --only power`` on the chosen layout
   * - A2-5
     - The worst bank read slack of run area-0 is 71.2 ps on the west lower row, on the
       stage from the row register to the builder, which the budget table treats as
       loose, and it has fallen from 99.3 ps (route-4) over the releases. The plan removes
       the global placement's buffering of these nets.
     - medium
     - Every trial reports the bank read slack. The stage from the row register to the
       builder is named as the tightest in the budget section.
     - ``make bank_read_slack`` in every layout run; 78.8 ps on run area-5
   * - A2-6
     - The clock-path slew has 3.4 ps left (56.6 ps on grid-2), run area-3 read one clock
       pin over the limit whose cause was not read, and the delay cells are freed before
       the tree is built.
     - medium
     - The tree is built from its own buffer list, and no delay cell stands on a clock
       net on the combined layouts. The clock report runs at every corner and mode in
       every layout run and fails over the limit.
     - ``make clock_report`` in every layout run; clock cells of run area-5 read from its
       DEF
   * - A2-7
     - CI's floorplan check and make signoff read the chains of the placed design, which
       the tree stage rewires, so the shipped chains were checked only by the scan shift
       simulation and the check for unknowns after reset.
     - medium
     - The floorplan check runs on the placed and on the final DEF in CI and in make
       signoff.
     - a copy of run area-5's final DEF with one SI pin cut fails the chain check
   * - A2-8
     - The plan credited the delay cells to run area-2 and the reorder to area-3, and the
       runs table had no rows for area-0 to area-4 or cts-5 to cts-8.
     - low
     - Run names corrected and rows added.
     - reading the records

Checked and found sound: hold on the scan links after the reorder (135 SI pins keep hold
buffers in run area-4, 4 links over 20 ps of skew), the 5 ps margin at register ends (the
flow and sign-off differ by at most 0.7 ps there on the 1.1 layout, 1.8 ps on port paths),
lockup latches not used (they would work in both modes and at both clocks, with half a
period of hold, but about a hundred links at one small buffer each cost less), chain
lengths within one of each other, chain ends known after reset and never a synchronizer's
first stage or a port driver, the scan ports' budgets with chain heads and tails far from
the west edge, the static drop with fewer cells on the same grid, the SLVT share and the
arithmetic of the budget and throughput tables.

Release 1.3: memory clock gates
-------------------------------

The gated RTL, the section "Memory clock gates" of the plan and the flow scripts were
reviewed while the layout trials ran, by simulating each case on the RTL with probes of
its own and by timing trial layouts. The findings rest on commit 31919b9's RTL and on the
layouts of runs gate-1 and gate-4 and the scripts of run gate-7. Gate-0's failing bench
runs, which led to the banks' write window, came before the review and are in that run's
record. The cap on the context memories' lead, G-6's fix, was reviewed the same way on the
layout of run lead-3, by timing it in both modes at SS and FF and running the tree stage
again with other limits (G-7 to G-9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - A gate moved up the tree hangs, without a buffer, on a net built without it. On run
       gate-1 the context gates of engine 0 read 63.7 and 62.6 ps of clock slew at SS, 109
       and 94 um from their new net's driver, against the limit of 60 ps. With the scripts
       of run gate-7, 12 of the 36 gate clock pins read 71 to 94 ps on placement estimates.
     - high
     - Every gate is held beside its memory through placement, only the context gates move,
       and the tree stage times each moved gate's clock pin after the move and stops over
       55 ps.
     - ``make clock_report`` (failed on gate-1, passed at 52.0 ps on gate-4); the tree
       stage's check, 54.9 ps at worst on gate-4's placement
   * - G-2
     - Gates moved by counting levels do not keep the memories ahead of their registers. An
       ICGx5 SLVT gate takes 41.8 ps into a memory pin against 20 to 35 ps for a tree level,
       so with run gate-7's scripts the context memories lost 15 to 69 ps of their lead and
       those of engines 0, 1 and 7 came after the register mean, where release 1.2's plan
       counted 1,768 hold cells on their data pins without a lead.
     - medium
     - The tree builder balances the gates with a buffer after each (gate-3's method), which
       leaves the context memories 32 to 72 ps ahead and the others within 11 ps of the
       register mean on gate-4. The clock report gives the macros' arrival beside the
       registers'.
     - run gate-4's clock report and the memory timing table in the plan
   * - G-3
     - The link memory's gate enable is the tightest enable path, 58.1 ps at SS on gate-4,
       from an engine's ``link_req`` through the OR of eight requests and the chain grant.
       Moving that gate up would cost it 20 to 35 ps.
     - low
     - The link gate stays on its leaf. A wider enable, ``chain_req | (|link_req)``, would
       leave the grant out of the path and clock the macro in a few more cycles; it is kept
       in reserve.
     - the flow's setup report at SS; sign-off's slack
   * - G-4
     - A gate held open is release 1.2's clocking and passes the bench: with every memory
       gate's enable tied high, six runs tried passed, and the memory access report accepted
       it, since it failed only on fewer edges than accesses. A stuck enable or a bank
       window held above zero would likely survive the sign-off mutant draw.
     - low
     - ``scripts/memory_access.py`` fails where a context, free list, link or queue memory is
       clocked in any cycle without an access, or a bank beyond its accesses, seven cycles
       after each write and 512 cycles of reset and table clear.
     - ``make memory_access`` in CI and in ``make signoff``; it failed on a copy with every
       gate enable tied high (32 memories over their bound)
   * - G-5
     - The plan did not match the scripts being tried. Its "Clock tree" section described
       one trial, "Clocks" claimed the same insertion delay for memories and registers with
       no run behind it, and the power estimate left out the buffer after each gate.
     - low
     - The plan describes gate-4's tree with its arrivals, and says what the estimate leaves
       out and that the tree is deeper.
     - reading the plan against run gate-4

   * - G-6
     - Found after the review, by ``make check_handoff`` on run signoff-6. The context
       memories, clocked ahead of the registers, give the hand-off views' shortest clock
       tree path, about 60 ps before the registers' mean arrival at SS. A chip balancing its
       clock to it launches the inputs that early, and 41 inputs at FF and 3 at SS then miss
       hold by up to 8 ps, though sign-off passes them from the mean arrival.
     - high
     - The tree stage puts a buffer ahead of a moved gate whose memory leads the core
       clock registers' mean arrival by more than 27 ps early at FF or 57 ps late at SS on
       placement estimates (``flow/memory_lead.tcl``, 11 buffers, runs lead-3 and lead-4).
       Repair at the inputs from the earliest memory (run inputs-1) cost setup, and all
       context gates one level up (run gate-8) broke both bars on buffers.
     - ``make check_handoff`` (failed on signoff-6, passes on signoff-7 with 2.2 ps of
       input hold at FF); runs/lead-1.rst
   * - G-7
     - The leads are judged on placement estimates, and the routed layout reads them up to
       6.8 ps larger at FF and 10.0 ps at SS for the memories left without a buffer, against
       a margin of 2.2 ps at FF in the views' check. On run lead-3 engine 0's state memory,
       judged at 21.5 ps, ends at 28.3 ps and sets the views' shortest path, and at SS it
       reads 59.2 ps against the stage's limit of 57. A memory judged just under the limit
       with that drift would end about 4 ps earlier than that one, and the views' input
       hold would miss by about 2 ps, as in run lead-1.
     - medium
     - Open. A lower limit delays more memories and brings back hold buffers at their data
       pins. Judged on global routes, which drift as far (-5.0 to +6.2 ps on run lead-2),
       the pins were repaired twice. ``make check_handoff`` fails on such a layout.
     - ``make check_handoff`` in ``make signoff``'s hand-off and the release run
   * - G-8
     - The registers' mean in the stage took both clocks' registers, so the 112 ``hclk``
       registers made every lead read 0.8 ps short at FF and 1.3 ps at SS. The stage uses
       early arrivals at FF and late ones at SS, where the budgets and the clock report use
       the midway arrival, which reads the leads another 0.8 to 3.4 ps larger.
     - low
     - The mean takes the core clock's registers only, and the FF limit went from 26 to 27
       ps with it, which delays the same 11 memories (tree stage placement identical to
       lead-3's). The early and late arrivals stay, since a session with both corners gives
       no other, and G-7's drift is the larger error.
     - the tree stage's log of run lead-4, whose ``5_cts.def`` is lead-3's
   * - G-9
     - A buffer put on a tree net moves the other memories on it by up to 1.0 ps at FF and
       2.4 ps at SS, after they were judged. None crossed the limit on lead-3, but a limit
       between 23.3 and 24.1 ps would have left engine 2's state memory over it.
     - low
     - The stage judges every moved memory again after each pass, until a pass adds no
       buffer.
     - the tree stage's log of run lead-4 (a second pass that adds none)

Checked and found sound:

- No access is lost, moved or added by a gate. A probe in the four wrappers compared each
  gated edge with the enable sampled at the clock edge in the twelve bench runs, six random
  starts of ``resets`` and ``workload`` and four runs built in Verilator, and found none.
  Context, free list, link and queue memories were clocked in exactly their access cycles.
- A context write in the first cycle after reset. The first write passes its gate at the
  first edge after ``core_rst`` falls, 256 writes follow, and none falls in reset, where
  ``ce`` holds ``~rst`` and the gate is shut. The ``resets`` run, with a reset in every cycle
  of an access, lost no access.
- An AHB context access never meets an engine access at a macro. The engine is the macros'
  only master and runs one operation at a time (read from ``pwe_engine``, with the
  ``one_operation`` assertion in every run). This was checked by reading, not by a test.
- A bank never takes a read and a write in one cycle (a probe on ``rd_sel``, ``ce`` and
  ``we`` in three runs, which failed on a copy whose read select also took writes). The
  write window reloads on each write, clears in reset, and left no cycle without a bank
  edge within seven cycles of a write.
- Scan shift and the first functional cycle. ``scan_en`` rose and fell 400 times at five
  phases of the clock and once across a core reset's release. Every gate passed exactly the
  cycles with ``ENA | SE``, with no glitch, and the gated and ungated RTL gave the same
  record.
- The bank read path. A gated macro keeps its last output where the model gave X after an
  edge without a read. With the bank's mask removed every run fails, gated and ungated, and
  with it both pass, so nothing rests on either behaviour.
- The slot watch. The distance in gated edges never differed from the free-running distance
  for any read, and 11 runs reached the least distance of eight. A window of six cycles
  fails 11 of the 12 runs, and without the ``~init_done`` term every run fails, as the
  plan says.
- Timing on gate-4. The enables have 58.1 ps of setup or more at SS and 114.3 ps of hold or
  more at FF. Memory inputs have 18.3 ps of hold or more at FF in both modes. Memory clock
  pins read 23 ps of slew at most, and every gate stands within 9.2 um of its memory's clock
  pin.
- The lead buffers on lead-3, timed on the flow's extraction. They stay on the memories'
  clock path in scan shift, with the same arrivals as in the functional mode. Their inputs
  read 30.0 to 45.2 ps of clock slew at SS and their outputs 15.3 ps at most, under the limit
  of 60 ps. The 11 delayed memories have 19.7 ps of input hold or more at FF (the others
  19.5 ps), the context loop 225.1 ps of setup or more at SS from a delayed memory, and
  the gate enables 94.2 ps of setup and 122.4 ps of hold. Up to three buffers on one gate
  went in cleanly, and the stage stops without writing its database where three do not
  bring a memory under the limit.

Not checked in the review: the static drop, for which no trial had a power table, the
netlist simulations of the trials, and sign-off.

Release 1.4: spare cells and bank clocking
------------------------------------------

The plan's section "Spare cells", the memory gate table of section "Clocks" with the two
paragraphs after it, the RTL of the banks and the revision ties, the bank model's new time
base and the spare stage, tree stage, ECO, scan and equivalence scripts were reviewed by
working cases through them. The layout figures come from the trial layout (run spares-5),
timed at SS and FF on its own extraction and counted from its DEF and netlist. The RTL
cases were simulated in the twelve bench runs with probes bound into the bank wrappers and
the bank model, in two tests of our own, and in the bank model's own bench, also built in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The layout equivalence job takes every instance whose name starts with ``spare_`` off
       the candidate copy, whether it drives anything or not. A metal patch keeps the
       spares' names, so the gates it puts to use are removed too. In a small netlist where
       ``spare_00_inv_0`` drives a net, the copy kept that net with no driver, and the
       equivalence checker refused the job (exit 3) for an undriven net that is compared. A
       patched layout can therefore never be proved equal.
     - medium
     - Only spare instances whose outputs are all open, and the tie cells that hold only
       those, are taken off the copy.
     - the copy step on spares-6's final netlist with ``spare_00_inv_0`` wired into a net
       keeps that inverter and its tie-low, and takes off the other 654 spares
   * - S-2
     - ``make memory_access`` still bounds a bank's clock edges by its accesses, seven
       cycles after each write and 512 cycles of reset and clear. On the workload run bank 0
       had 1,494 accesses, 752 writes and 1,494 edges, and it would pass with up to 7,270.
       Release 1.3's window, or an enable stuck high for a few cycles after each write,
       passes unseen, so G-4's check no longer guards the banks.
     - medium
     - A bank's edges must equal its accesses, as for the other memories.
     - ``make memory_access``, which fails on release 1.3's workload log (bank 0: 4,325
       edges for 1,494 accesses)
   * - S-3
     - A run without ``+period_ns`` turns the slot watch off with one line of output and
       passes. ``make bank_watch`` requires it: its run without the period reads a slot 7
       cycles after its write and exits 0. A bench run started without the period, by hand
       or by another tool, judges no read.
     - low
     - Kept as the release asks: a bench that gives no core cycle count is told so once.
       The scan shift and reset benches build the model without a period and judge no bank
       read. Every run of the testbench, in the simulator and in sign-off, gets
       ``+period_ns``.
     - ``make bank_watch`` (the line is printed once in its run without the period)
   * - S-4
     - The plan says that a spare flop's ``CLK`` is on ``core_clk`` before the tree, that the
       tree builder balances it and that a patch routes no clock. The tree stage instead
       moves each pin after the tree to the net of the nearest register, gated or not. On
       spares-5, 12 of the 48 flops hang on clock gate outputs and 6 are 31.4 to 53.1 um
       from that register. Until the tree the pins sit on the tie net, so the placement
       stage times them as unclocked registers.
     - low
     - The plan describes the tree stage's method, and a patch that needs another clock
       moves the pin to a net of that clock nearby.
     - reading the plan against the tree stage's log
   * - S-5
     - The plan says that the first ``ID`` read after reset returns 0x50570101. A read in the
       first cycle after a core reset meets the table clear and is answered ERROR, as any
       access is since DR-4. A test of our own with that read failed on the response, and
       passed when ERROR was expected and ``ID`` was read again after the clear.
     - low
     - The plan says that a read during the table clear is answered ERROR, and every read
       that is served returns 0x50570101.
     - ``+test=resets``, the read of ``ID`` after a fabric reset

Checked and found sound:

- Spare flops on clock nets. Timed on the extraction, the registers that share a net with a
  spare flop keep 13.6 ps of hold or more at FF, and the spare clock pins read 45.2 ps of
  slew at most at SS. On placement estimates the longest spare wire, 53.1 um on
  ``clknet_leaf_389_core_clk``, makes its one register 9.2 ps later at FF and 12.2 ps later
  at SS, and its hold goes from 73.0 to 61.5 ps. The clock report shows no clock pin over
  60 ps.
- Tie fanout. Each cluster's tie-low drives 22 pins, 15.3 to 21.5 fF with 0.55 fF of wire.
  The kit's Liberty sets no capacitance, fanout or transition limit on the tie cells, the
  constraints limit only the clock paths, and the timer reports no violation at all on
  spares-5. The
  router's tie repair lists these ties as left alone at placement and at the tree stage.
- Routing beside the clusters. The cell utilization in a 20 um window round each cluster
  is at most 0.68, within the range of the block's own windows (up to 0.73). The final
  global route leaves 55 gcell edges over their adjusted capacity, all with free tracks,
  against 53 on release 1.3's run signoff-7, in the same south band, and the detailed route
  has no violation.
- Spares beside the memories. A lattice point inside a memory takes the nearest legal
  place, which is at the halo's edge, so 32 of the 48 clusters stand 2.11 to 2.26 um from a
  memory, outside its 2.0 um halo, and 20 of them within 2.2 um of its signal pins. Each
  covers one row of 5.346 um there, every memory clock gate stands within 7.7 um of its
  clock pin, no cluster is within 9.2 um of a memory clock pin, and the detailed route has
  no violation at those pins.
- Spare flops and the chains. All 48 have ``D``, ``SE`` and ``SI`` on their tie net and
  ``QN`` open in the final netlist, and no chain passes through one.
- The revision ties. Each of the 32 drives one inverter within 0.5 um, with its spare of the
  other value beside it. The ties hold their value in scan shift like any constant, and the
  bench's ``ID`` reads pass in ``+test=resets`` and ``+test=commit_ranges``.
- The watch's time base. In all twelve runs the model's core cycle equalled the bench's
  count at every bank edge. The first edge was cycle 1, 63,530 reads of written slots were
  judged and the least distance was 8. The model's own bench fails at 7 and passes at 8,
  in the simulator and in Verilator.
- The bank clock on access alone. Probes in the twelve runs saw a bank edge in exactly
  the cycles with ``ce``, apart from three edges per bank at power-up while the enable was
  still unknown. 1,201 reads came in the cycle right after a write, and each got its edge.
  ``rd_sel`` was never high without a read, and the masked read data was never unknown
  after a read and always zero otherwise.
- The plan's figures. Spares-5 has 48 clusters (45 from the lattice, 3 added) of 13 cells,
  5.346 um wide, with 656 spare cells in 70.7 um2. That is 0.34% of 20,676 um2 of logic
  cells. Every cell lies within 45.8 um of a cluster and has at least three clusters
  within 100 um.

Not checked in the review: LVS of the open outputs and tie nets, since spares-5 has no
GDS. The DEF and the final netlist agree on them, with 22 loads on every tie net and every
spare output open. Also not checked were sign-off's own bench runs, to see whether
each is given ``+period_ns``, and sign-off's area and power with the spares in.


Release 1.5: ECO 2
------------------

ECO 2's plan, RTL patch and stages were reviewed twice, by working cases through them. The
first review took the fix as first planned, in ``pwe_csr`` ahead of ``ctx_wdata`` on
``core_clk``, on the stages' state before routing. The second took the fix as made, in the
AHB slave on ``hclk``, on the routed layout of run eco2-route-7. Both simulated the patched
unit alone in cases of its own and checked the mapped cone and its spares, as connected,
against the RTL over all 131,072 patterns of its 17 leaves (no mismatch; one leaf wired
wrongly on purpose gave one). Both ran timing of their own on the layout at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The ECO stage took the wires off every net that gained or lost a pin and routed them
       on M1 to M4. Ten of the 16 leaf nets of the first plan had wires on M5 to M7 in
       release 1.4 (14.1 um on M5, 52.5 on M6, 0.5 on M7, 66 V4, 12 V5 and 2 V6 cuts), so
       those masks would have changed.
     - high
     - A net that only gains pins keeps its wires and takes a branch from its nearest old
       pin. A net that loses a pin is routed whole, and the stage names any such net with
       wires above M4.
     - the routing stage's comparison with release 1.4 (run eco2-route-3: every shape on M5
       and above identical), and sign-off's frozen check
   * - E-2
     - With the fix on ``core_clk``, the path from the x1 ``access_wdata`` flops through 16
       spares 20 to 100 um apart to ``ctx_wdata[16]`` had about -24 ps of slack on a
       timing model of the patch alone, with slews of 313 ps at the leaves. No repair can run without a
       cell change.
     - high
     - The spares were chosen on a delay model; three assignments still missed by 146 to
       227 ps once routed, so the fix moved to the AHB slave on ``hclk``, where the path
       into ``xwdata[16]`` has 519.5 ps of slack at SS.
     - runs eco2-route-3 to eco2-route-7, and the final stage's setup and slew checks
   * - E-3
     - The specification still gave ``ID`` as 0x50570101 and said that software must not
       write ``seq`` 0, with no entry for 0x50570102.
     - medium
     - The interface description's register map, state word paragraph and section
       "Revisions" give the new revision and what a write of 0 does.
     - ``seq_zero`` in the patched bench
   * - E-4
     - A later change that moves revision bit 0 or 1 again finds the bit's tie by name and
       asks for its old master, which after ECO 2 is the open tie, so it stops.
     - low
     - The stage takes the bit's pair of ties and moves the net from whichever drives it to
       the open one, if that has the new value.
     - the stage's own check of the pair before each swap
   * - E-5
     - The buffered ``ahb_hwdata[16]`` ran 39.6 um on M5 with two VIA45 from its input
       buffer to ``xwdata[16]``. It loses that pin to the patch and is routed whole, so the
       M5 and V4 masks change, where the plan said M1 to M4.
     - medium
     - Recorded as the masks that changed, with the net named under ``except`` in the
       ECO's sign-off configuration. Cutting only the stub to the old pin and routing the
       branch from the kept M4 landing would have kept M5 and V4; the stage cannot cut a
       stub yet.
     - ``make eco_changes`` (M5 and two VIA45 cells differ), and the frozen check's M5 item

Checked and found sound, on the fix as made:

- A state table write has bit 15 of its address set, and the core uses the data of no
  access with bit 15 set but the write of state word 3: writes of words 0 to 2 are refused,
  reads ignore the data, and addresses with bit 15 set outside the state table are unused.
  The static table (up to 0x17FFC) and the registers have bit 15 clear, so a commit of
  zeros still disables a VC, and static words 0 to 2 are unchanged.
- ``access_addr`` and ``hwdata`` stay paired at issue in a back-to-back address phase, in
  wait states and in the first cycle after ``hresetn`` rises.
- The new logic ends at ``xwdata[16]`` on ``hclk``, which the core samples only behind the
  synchronized request, so no path into ``core_clk`` is added. Hold at FF into
  ``xwdata[16]`` went from 7.6 ps to 25.9 ps, and the shift mode and the ports' own paths
  pass.
- Each tie-high cell used drives only its OAI21's B pin, no spare input floats, and the two
  revision ties left behind have open outputs. COMPONENTS, PINS and SPECIALNETS of the ECO's
  DEF are the release's byte for byte, and exactly the 40 nets listed differ.
- The ties give 0x50570102, no scan pin changed, and ``xwdata[16]`` is never unknown after
  reset.

Weaknesses found, without a failing case:

- Four leaves were taken on the bare port nets, ahead of their hold buffers, which are
  delay cells and not buffers to the stage. The input capacitance of ``ahb_hwdata[17]``,
  ``[18]``, ``[30]`` and ``[31]`` rose from about 2.7 fF to 20 to 22 fF, and their slew at
  the ports from about 20 to about 100 ps. The ports still meet their budget (integration
  notes, section "Control").
- The zero test takes bit 15 of the address for the state table. A register added later at
  an address with bit 15 set would see bit 16 of its data forced.
- No bench write of ``seq`` has one bit of 18 to 29 set alone, so a mutant that drops one of
  those bits from the zero test could pass. Reasoned, not run.
- Round the AHB slave three gates that can serve as NAND2 or NOR2 are left within reach,
  and the floorplan check counts 14 free gates within 100 um for 166 cells there, against
  the plan's 20 (pending row).
- Two NOR2 legs of the patch reach 222 and 233 ps of slew at SS, under the limit of 320.
- The frozen check's ``except`` covers the whole of the buffered ``ahb_hwdata[16]``, and its
  layers start at M5, so a later change to that net, or to a VIA45 elsewhere, would pass
  that check unseen.

Release 1.6: refusal close, dispatch headroom and the read check
-----------------------------------------------------------------

These faults were found in release 1.5 by cases driven at the ports and by reading the own
checks against the requirements. Release 1.6 is a new layout of the mended RTL, which carries
ECO 2's change too. The mends are ECO 3's patches on release 1.4's RTL (``doc/eco.rst``,
"ECO 3").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - check
   * - F6-1
     - 80 VCs in modes 1 and 2 with ``cell_count`` 28 and ``timer`` 0, 26 rounds of one cell
       each, then two more: 2,048 cells sit in 80 open packets, ``FREE_SLOTS`` reads 0, no
       packet leaves and every later cell of every VC is refused for good.
     - high
     - In modes 1 and 2 a cell refused for lack of a slot, or by the CLP1 threshold, closes
       its VC's open packet, which is sent short with the next sequence number, as a timer
       close sends it. The SDU mode already discarded at such a refusal (R2-2).
     - ``no_timer_fill``, chained after ``thresholds_timers``; it fails on release 1.5's
       engine (no packet out, ``FREE_SLOTS`` 0)
   * - F6-2
     - Cells at full rate with each VC drawn at random: 4.001 cycles a cell over eight
       engines and 4.05 over four, since the dispatch bus moved one cell every 4 cycles,
       exactly the input's peak, and lost every cycle in which no waiting cell's engine had
       room.
     - medium
     - Beat 0 leaves the dispatch bus: its VC and PTI/CLP bits go beside the payload beats,
       so a cell takes 3 bus cycles. Every other per-cell resource of the plan's section
       "Throughput" runs at half its capacity or less.
     - ``workload`` with random VCs and a phase on four engines, and ``random_order``'s rate
       check; all three fail on release 1.5's intake (run dispatch-1)
   * - F6-3
     - The bank read check timed neither the request registers into the bank commands, nor
       the select into ``read_taken`` and ``pair_capture``, nor the enables of the read's
       clock gates, and read only two kinds of exception by file. Run cts-3 had a path from
       ``u_builder.rd_bank`` into a write crossbar gate enable at -32.1 ps before repair.
     - medium
     - The check times every stage and gate enable from the builder's request registers to
       ``rd_data``, bank by bank, and asks the timer for any exception, case or constant on
       those paths.
     - ``make bank_read_slack``, seen to fail on ten bad constraint files and a short period
       (run bank-read-1)
   * - F6-4
     - Setup, hold, the bank read slack and power were given as measured, though they rest
       on the memories' typical-only views read at every corner.
     - medium
     - The plan's section "Memory views" states the assumption once; every such figure is
       marked as an estimate, and the integration notes ask the chip to time those paths
       again with the real views.
     - none; a document change

Weaknesses found, without a failing case:

- With ``timer`` 0, an open packet on a VC that gets no further cell keeps its slots until a
  commit closes it. If such packets hold every slot and cells come only to VCs with nothing
  open, every cell is refused, since a refusal with nothing open closes nothing. Free slots
  held in the other engines' prefetch (up to 16) can leave an engine in the same state.
  Reasoned, not run; found at the ports and mended in release 1.7 (F7-1).
- A CLP1 refusal now cuts its VC's packet short, so a congested VC sends more, shorter
  packets.
- The model cannot tell which cell a full buffer refuses. On a VC where refusals are
  expected it takes a short packet as a refusal close and the VC's next cell as the refused
  one, and a refusal close whose packet leaves after the timer's deadline is counted as a
  timer close.
- The launch of a cell on the dispatch bus sees its engine's ``room`` fall in the same cycle
  as the next launch, with no cycle to spare. The assertions of the intake and the engines
  fail if a register is added on ``room``.
- With the traffic on four engines the pool reached 6 of its 8 entries, and ``cell_ready``
  falls at 7.
- The bank read check allows a quarter period around a one-cycle requirement, so an easing
  of a few ps by latency, uncertainty or derate would go unseen.

Release 1.7: the buffer held by idle VCs without a timer
--------------------------------------------------------

These faults were found in release 1.6 by cases driven at the ports and by reading the
documents against the design. Release 1.7 is a new layout of the mended RTL, which carries
ECO 3's changes too. The mend is ECO 4's patches on release 1.4's RTL (``doc/eco.rst``,
"ECO 4").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - check
   * - F7-1
     - From reset, 80 VCs with ``timer`` 0 (64 in modes 1 and 2 with ``cell_count`` 28, 16 in
       mode 3) take 25 cells each, first cells to new VCs take the other slots, and the VCs
       fall idle. Every cell of VCs with timers is then refused (320 of 320, ``FREE_SLOTS`` 0)
       until a commit or a core reset, also with all 80 in mode 3, at eight engines and two.
     - high
     - The buffer manager raises ``slots_out`` while no fresh slot is left, the free list is
       empty and an engine holds no prefetched slot. A sweep visit then closes an open packet
       with ``timer`` 0 as a timer close does, and discards an open SDU with
       ``EV_SDU_DISCARD``, dropping its other cells up to its last.
     - ``no_timer_fill``'s idle holder passes and ``reclaim_engines``; both fail on release
       1.6's RTL (runs idle-1 and idle-2)
   * - F7-2
     - The interface's revisions, the README and the integration notes said that the block
       takes one cell every 4 cycles in any order of VCs. With the traffic on four engines in
       random order, a run of cells for one engine can fill the pool and hold ``cell_ready``
       low for a few cycles.
     - low
     - The documents give the rate while no engine gets more than its share of the cells, and
       the plan gives the four-engine figure as that of one draw.
     - none; a document change
   * - F7-3
     - The plan's revision ties named release 1.5's ID, 0x50570102, whose bits 0 and 1 moved
       to spares, where later releases hold their value from the RTL.
     - low
     - The plan gives the current revision, 0x50570104.
     - none; a document change
   * - F7-4
     - On release 1.7's layout of run release-1.7-2, ``clkbuf_3_1_0__036139_/A`` read
       64.0 ps of slew at SS in both modes on sign-off's extraction, over the constraints'
       clock-path limit of 60 ps: a BUFx8 drove its one load 110 um away on M7. Sign-off's
       electrical check judges Liberty's limit alone, and the clock report and the ECO
       stage read the router's extraction, 50.2 ps.
     - medium
     - The ECO stage judges the tree's slew, and the clock report reads it, on OpenROAD's
       extraction of the routed DEF, which equals sign-off's. A driver is sized up until its
       loads read under 57 ps at SS, and a far pin that is its net's only load sizes up its
       driver: the BUFx16f leaves 56.2 ps at the pin.
     - the clock report: fails on run release-1.7-2's layout (run slew-2), passes on the
       new layout (runs layout-12 and release-1.7-3)

Weaknesses found, without a failing case:

- The sweep closes idle packets only while the buffer is out of slots, so cells are refused
  until a sweep reaches one, within a round. In the idle holder passes none of the 320 cells
  of the rounds was refused at eight engines, and 4 of 80 at two (runs idle-1 and
  engines2-1).
- While the buffer is out of slots the sweep also closes active packets with ``timer`` 0, so
  such VCs send shorter packets under load.
- The model cannot tell a refusal close from the sweep's close of a packet without a timer.
  Until later packets tell, it checks the refusal counts as a range, exact once every VC is
  closed.
- Sign-off's electrical check judges slew against Liberty's limit alone, not the
  constraints' clock-path limit; the clock report holds every pin of the clock network to
  it, at each corner and mode, on the same extraction as sign-off's.
- Release 1.7's layout holds ``pkt_ready``'s logic beside its pin, and the fast hand-off
  view misses that input's hold budget by 2.6 ps, judged from the view's shortest clock tree
  path (runs release-1.7-2, release-1.7-3 and layout-11). Sign-off's own timing of the port
  passes.

