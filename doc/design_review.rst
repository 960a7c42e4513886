==============================================================================
design_review.rst    Design review findings and their cover
==============================================================================

1 Findings
==========

The architecture plan was reviewed twice before design work, by reviewers who
had only the requirements and the plan. Each finding below was shown with a
failing case. The first review gave findings R1 to R11, and the second gave
cases S1 to S3. The fixes stand in the specification, whose sections are
named in the table.

The failing cases keep the figures with which they were shown, mostly at
SLOTS = 8 as first planned. SLOTS has since been set to 4 and the pipeline
depth D to 27 (specification, sections 3.1 and 12), and the fixes and tests
below are stated for those values.

Tests are named by bench and run. The tile bench has the runs random, edges,
latency and directed. The top bench has the runs workload, groups, mesh,
lists, drain, replay, symmetry, stall, regs, reset_core, reset_fabric and
reset_both. Model tests are in ``model/``.

.. list-table:: Findings, fixes and cover
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - An i-cell of 2 * 8 * SLOTS + 1 particles, requested whole, fills the
       shadow slots and stops the particle stream, and no pass can start. With
       two groups and three lists, list 0 is evicted before group 1 needs it.
     - high
     - Requests carry a cell, a first particle and a count. Each group is
       requested once the shadow slots are free, and lists are fetched again
       for each group unless the neighbourhood fits one resident list
       (sections 5 and 6.1).
     - top groups (i-cells of 8 * SLOTS + 1, 2 * 8 * SLOTS + 1 and 200
       particles, 33, 65 and 200 at SLOTS = 4, two groups against three
       lists). Model
       ``test_lists_refetched_per_group``, ``test_resident_list_and_records``.
   * - R2
     - A fixed 20-bit slice that fits 1024 cells per axis loses almost every
       pair at 3 cells, and one that fits 3 cells leaves about 4 bits at
       1024 cells.
     - high
     - A programmed narrowing shift, the smallest k with 2^(19+k) of at least
       two cells, with RC2 and EPS2 in narrowed units (section 2.2).
     - top mesh (3 and 1024 cells per axis). Model
       ``test_narrowing_follows_the_mesh`` and the two fixed-slice tests.
   * - R3
     - With a two-entry list the pair is read out at cycles 16 and 18, before
       its reaction writes land at 35 and 43, which then land in the next
       list's entries.
     - medium
     - The bank select rides the write-back line, each pair counts its
       updates in flight, and a pair is read out only at a count of zero
       (section 6.5).
     - top lists (lists of 1, 2, 4 and 256 entries back to back). RTL
       assertions of one user per bank and cycle.
   * - R4
     - After a finished run both ends of a toggle handshake hold 1. A reset of
       one domain alone clears one end, and the other sees a toggle and starts
       a run or raises irq.
     - medium
     - Four-phase handshakes that idle low, each reset synchronized into both
       domains, and either reset holding both ends idle (section 7.5).
     - top reset_core, reset_fabric, reset_both (each reset after a run, in
       mid-traffic and in each cycle of a START and a DONE handshake).
   * - R5
     - A core reset in mid-pass leaves partial sums in a reaction bank that
       the next run adds onto. After power-up the first run's records are
       unknown in four-state simulation.
     - medium
     - The first pass over a list writes without reading, by a first-pass
       flag on the write-back line (section 6.6).
     - top reset_core (a reset in mid-run, then a full run bit-exact). The
       four-state reset simulation checks every control output after
       minimum-length resets from an unknown start. Every bench run of both
       levels also runs on the RTL in four-state simulation from power-up,
       with registers and SRAM words unknown (``make check-four-state``), so
       each run's first records are checked in four states; with the
       first-pass flag held off, the top's workload run ends with unknown
       sums and fails (``make fault-four-state``), and under a two-state
       simulator the check's probe fails before any run (``make
       fault-four-state-probe``).
   * - R6
     - A dense cell followed by a void cell of one short pass. Only 41 of 64
       drains enter before the next group's last j beat, and a later drain
       reads the new group's sum.
     - medium
     - Drains take priority over loads, the last j beat of a group waits for
       every drain of the group before it, and at most two groups are live
       (sections 6.3 and 6.4, with S1).
     - top drain (dense, void and one-particle cells). Tile random
       (interleaved loads and drains).
   * - R7
     - A degree-5 polynomial leaves the softened term at 2^-12.7 relative
       error, against half an ulp of 2^-15 for the kernel significand.
     - medium
     - A fixed degree-7 polynomial with the exponent's parity folded into the
       coefficients. The worst error is 0.667 ulp (section 2.9).
     - Model ``test_softened_term_sweep_below_one_ulp``,
       ``test_kernel_against_power_over_every_exponent``.
   * - R8
     - D up to 20 with SLOTS up to 12 gives a latency of 33 cycles, and the
       force scale had no stage.
     - medium
     - D + SLOTS must not exceed 31, and the force scale is a power of two in
       the alignment (sections 1 and 3.1). With D = 27 only SLOTS = 4 keeps
       the rule, and 4 is the chosen value, so the latency is exactly 32.
     - Tile latency (pair_latency_cycles). RTL latency-equality assertion.
       Model ``test_latency_rule`` passes at SLOTS = 4 and fails at
       SLOTS = 12, where D + SLOTS + 1 = 27 + 12 + 1 = 40 > 32. The failing
       case is left failing and stays listed as a miss, because no SLOTS
       above 4 can meet the rule with D = 27.
   * - R9
     - An entry returns after at least L * SLOTS cycles, against a
       read-to-write window of two to four cycles, so a forwarding path
       could never act and no test could cover it.
     - low
     - No forwarding path. The window is three cycles. A resident list that
       is replayed holds the whole i-cell, at least GROUP + 1 = 33 entries,
       so an entry returns after at least 33 * 4 = 132 cycles, and a list
       fetched for each group is never replayed (section 6.7).
     - top replay (resident lists with one and two reaction entries, short
       lists fetched for each group) and lists. RTL assertion on every
       update. The runs at SLOTS = 4 are now every run of both benches. A
       run in which forwarding acts cannot exist, because no revisit falls
       inside the window.
   * - R10
     - The top's IR drop would be judged with only the SRAMs' 12 mW, while
       the tiles hold nearly all the cells.
     - medium
     - Each tile counts at the top with the power of its own sign-off run,
       and a script of the project adds the two levels' drops for each rail
       (section 11.2).
     - Sign-off IR drop at each level, and the combined drop of both levels
       on each rail by the project's own check (``make check-ir``).
   * - R11
     - Three live groups need 6,144 index registers at SLOTS = 8, and at
       SLOTS = 12 the east region needs about 8,200 um^2 against 6,900.
     - low
     - At most two live groups, and the index queue fenced in the widened
       east region (sections 4.4 and 9.2).
     - First synthesis, 26,912 cells and 11,536 registers for the top's
       logic against 22,000 cells at SLOTS = 8, and 24,732 cells and 10,196
       registers at SLOTS = 4 (section 12). Floorplan check of the placed
       top.
   * - S1
     - SLOTS = 8, D = 19. A group of three particles in slot 0, then a group
       whose only j beat is its last, entering one cycle after the last
       drain. Its slot 0 sum reaches the drain register about 21 cycles
       later, and the drain reads it about 27 cycles later. One force is lost
       and one is sent under the wrong index.
     - high
     - The next group's last j beat waits SLOTS + 1 cycles after the previous
       group's last drain, and the tile reads the drain register at its
       output time (section 6.4).
     - top drain. Tile random. Model ``test_tile_cases_keep_the_beat_rules``
       and ``test_rule_check_sees_a_broken_stream``. No RTL assertion of the
       rule has been written yet.
   * - S2
     - After a core reset alone, particle beats of an answer from before the
       reset are taken as the answer to a new request.
     - medium
     - Particle memory and the integrator see rst_n and abandon this engine's
       transfers within the minimum reset length (section 7.6).
     - top reset_core (resets with particle beats outstanding, and an access
       in the first cycle after the reset).
   * - S3
     - Narrowing by an arithmetic shift turns +24 into 1 and -24 into -2 at
       k = 4, so an isolated pair inside a cell has a net force.
     - high
     - Narrowing rounds to nearest with ties to even, the 20-bit range is
       symmetric, half a box is out, and the alignment rounds the magnitude
       (sections 2.2 and 2.8).
     - top symmetry. Tile edges. Model
       ``test_isolated_in_cell_pairs_sum_to_zero``,
       ``test_pair_reversed_gives_negated_contribution``,
       ``test_floor_narrowing_breaks_symmetry``.

2 Review of the pair gating
===========================

The plan of the pair gating of release 1.6 (specification, section 3.3) was
reviewed before the RTL by one reviewer who had only the requirements, the
specification and the plan. The review worked each case below through the
plan cycle by cycle. It simulated, synthesized and timed nothing. Findings
G1 to G20 follow, with the change they caused and the test or run that
covers them. The gating cases are the tile bench's runs random and edges on
the cases in ``tests/cases/gating`` (``gating random``, ``gating edges``),
and ``make check-gating`` runs the tile bench with assertions bound into the
tile's gated stages.

.. list-table:: Findings on the pair gating and their cover
   :header-rows: 1
   :widths: 5 30 10 27 28

   * - No.
     - Case
     - Verdict
     - Change or reason for none
     - Test or run
   * - G1
     - An out pair in slot 0 after in pairs: the reaction's gate opens on
       slot 0 and loads 0 + 0.
     - holds
     - None.
     - gating edges (slot 0 out after all-in beats). Assertion that an out
       pair in slot 0 leaves the reaction at 0 (check-gating).
   * - G2
     - Every pair of a j beat out, every pair of a group out. Stage 25 would
       still hold the last in pair's value, so the zero must be made
       somewhere, or a test without an in pair before it sees nothing.
     - holds
     - None to the cases. See G10 for where the zero is made.
     - gating edges (all-out beats and groups after in groups with large
       contributions, their drains zero).
   * - G3
     - The drain after a group whose last pairs are out: the drain load
       follows the flag line, not live.
     - holds
     - None.
     - gating edges (a group whose last three beats are out). Top drain.
   * - G4
     - A core reset while gated stages hold old values, mid-group, and the
       first pairs after it.
     - holds
     - None. Both chains clear on the tile's reset register.
     - Tile random and gating random with a reset part-way. Assertions that
       live implies valid and is never unknown after reset (check-gating).
   * - G5
     - Reset terms in the replaced enables: a gate closed in reset would stop
       a synchronous reset.
     - holds
     - The reaction register and the stage registers have no reset. The
       reaction ready flag keeps its own reset and no gate.
     - Tile edges with a reset. Interface, section 9.4 runs of the tile bench.
   * - G6
     - Whether the reaction register shares a gate with the reaction ready
       flag or the drain load: a shared gate would lose the result of a beat
       whose slot 3 pair is out.
     - holds
     - The reaction register has a gate of its own; every other stage-26
       register stays on valid.
     - gating edges (beats with slot 3 out). The top's per-cycle result kind
       assertion under the workload.
   * - G7
     - Power-up in four states, until and after the first in pair.
     - holds
     - None. An empty slot's unknown position gives ``in = 0``.
     - ``make check-four-state`` (the tile bench runs from power-up in four
       states, the gating cases among them).
   * - G8
     - Scan shift through the gated registers, and the 21 new flops in the
       chains.
     - holds
     - None. The chains are stitched by the flow after placement.
     - ``make check-scan`` on the routed tile and top.
   * - G9
     - The cutoff compare now ends at clock gates' enables, whose required
       time comes earlier by the insertion delay of the gated branch.
     - gap
     - Timed at SS with the gating checks as every other path. Fallback, not
       needed: start the gating at stage 6.
     - Sign-off's setup and hold of the tile (run record 64).
   * - G10
     - A mask of the contributions at stage 26 would hang 123 AND gates on
       one flop, whose buffer tree lands ahead of both 40-bit adders.
     - defect
     - The zero is made at stage 25 instead: the value registers load every
       live pair and the first out pair after one, with zero, through the
       select and flip terms, which arrive early. Stage 26 is as before.
     - Assertion that an out pair at stage 26 finds zero contributions
       (check-gating). Sign-off setup of the tile.
   * - G11
     - Arithmetic, wrapping and the (j, i) symmetry: an out pair adds exactly
       0 to the ring and to the reaction.
     - holds
     - None.
     - gating edges (each out reason at its bound). Top symmetry.
   * - G12
     - The in flags inside the softened term and the kernel are 1 on every
       load once those stages load only live pairs. A mutant there could not
       be caught.
     - defect
     - The flags are removed, 17 flops.
     - Sign-off's mutants and equivalence of the tile.
   * - G13
     - Results alone cannot see the gating: putting any enable back to valid
       gives release 1.5 and the same results.
     - gap
     - Assertions bound into the tile check that every gated group holds on
       a valid pair that is out, with cover points for each case.
     - ``make check-gating`` and ``make fault-gating``, which must fail on
       RTL with one enable put back to valid.
   * - G14
     - Latency and the result's timing.
     - holds
     - None.
     - Tile latency; ``make check-latency``.
   * - G15
     - The i sum ring turns on every valid pair, whatever the pair.
     - holds
     - None.
     - gating random.
   * - G16
     - Configuration changes between groups.
     - holds
     - None. A run loads its configuration before any pair.
     - gating edges (EPS2, RC2 changed between groups).
   * - G17
     - Reaction suppression by the no-reaction flag.
     - holds
     - None. The flag line is unchanged.
     - Top workload and groups.
   * - G18
     - Slots with no particle.
     - holds
     - None.
     - gating random (a tenth of the slots empty).
   * - G19
     - The expected saving was not quantified in the plan.
     - gap
     - The specification, section 15, derives it from the pair census and
       the power by stage group.
     - ``make engine-power`` on releases 1.5 and 1.6 (run record 64).
   * - G20
     - The plan named no rebuild, cost or document change.
     - gap
     - Both levels are rebuilt from the RTL to GDS and signed off whole. The
       specification, sections 3.3, 7.1 and 15, is updated.
     - Run record 64.

3 Review of the spares and of release 1.7.1's change
=====================================================

The plan of the spare cells and of the metal-only change of release 1.7.1
(specification, sections 16 and 17, as first written) was reviewed before
the ECO's flow was settled by one reviewer who had only the requirements,
the specification (the interface included) and the plan. The review worked
each case through the plan by reasoning; it simulated and laid out
nothing. Findings R1 to R20 follow, with the change they caused and the
test or run that covers them. Runs 74 to 78 are release 1.7's layouts and
the ECO's (run record 74). The ECO's bench cases are the top bench's runs
``kcfg_shift``, ``kcfg_busy``, ``kcfg_reset`` and ``id`` of the bench patch.

.. list-table:: Findings on the spares and the change, and their cover
   :header-rows: 1
   :widths: 5 30 10 27 28

   * - No.
     - Case
     - Verdict
     - Change or reason for none
     - Test or run
   * - R1
     - The refusal for the four orders of address and data (together,
       address held, data held, both held), if the held-data select is the
       one that KCFG's data path uses and each enable is KCFG's alone.
     - holds
     - None. Both conditions are checked: the change's terms are found by
       query on the released netlist, and the ECO'd netlist is proved
       equivalent to the patched RTL.
     - kcfg_shift (each SHIFT 13, 14, 15 with strobes 1111, 0001, 1110,
       together, address held, data held). Sign-off equiv of the ECO.
   * - R2
     - A register stored inverted would turn D OR T into OKAY.
     - defect (medium)
     - Section 17.2 states that every register takes its true next state
       at D (the flip-flops give only QN, so leaves taken at registers come
       inverted).
     - Sign-off equiv of the ECO against the patched RTL. kcfg_shift
       checks every response.
   * - R3
     - Enough spares of the needed kinds within reach of the register
       file; the register file's place given three ways; no fallback for
       NOR3; no failure beyond the reach.
     - defect (high)
     - Three control clusters added at the register file and its pins
       ((28, 228), (46, 214) and (62, 241.92)); its place stated once
       (section 16.3); the ID decode on NOR2s; the stage fails where a used
       spare lies beyond the reach of a pin it joins, and searches for a
       mapping within it.
     - ECO stage report (run 78): longest link 23.4 um, spares by cluster
       in run record 74.
   * - R4
     - A half-done tie cut: a floating input, a live net on the tie, two
       ties joined, a pin moved to a spare whose inputs are still tied.
     - defect (medium)
     - Section 17.4: each input is cut and joined in one edit, outputs get
       their nets before any released pin moves, and the stage checks the
       connectivity before it routes (one driver a new net, no used input
       on a tie, a tie net only on its tie and unused inputs).
     - ECO stage (run 78). Sign-off lvs of the ECO.
   * - R5
     - The spare check would fail on the ECO's layout by design.
     - defect (medium)
     - ``check-spares`` takes the ECO's list of used spares, whose pins are
       the change's; every other spare is held to section 16.6.
     - ``make checks-eco`` (check-spares-top on the ECO's layout).
   * - R6
     - Hold at FF on the new paths with spares alone; the modes not named.
     - holds
     - Section 17.5 names the functional mode and scan shift.
     - ECO stage report (run 78): hold of the change's paths at FF. Sign-off
       slack of the ECO in both modes.
   * - R7
     - The ECO stage's repair or the Vt stage after the change would change
       cells.
     - defect (high)
     - Section 17.3: the change runs on release 1.7's signed-off database;
       after it only routing, extraction, GDS and sign-off run.
     - Sign-off frozen of the ECO (placement, base layers, cells).
   * - R8
     - A refused write in the cycle in which START acts or DONE is set.
     - holds
     - None: BUSY reads 1 then, and the released logic answers SLVERR.
     - kcfg_busy.
   * - R9
     - Partial-lane writes.
     - holds
     - None.
     - kcfg_shift (strobes 0001 and 1110, a sweep of every SHIFT against
       every strobe).
   * - R10
     - The fabric reset in the middle of a write.
     - holds
     - None; the rst term keeps the clear.
     - kcfg_reset (a write in the first cycle after aresetn and after
       both resets, at four clock phases).
   * - R11
     - The core reset in the middle of a write.
     - holds
     - None.
     - kcfg_reset (after rst_n, and mid-run).
   * - R12
     - The ID term has no handshake term; it is right only if read data
       loads in the cycle a read is taken.
     - question
     - Section 17.2: the read data register loads only through its clock
       gate, opened by an accepted read.
     - id; sign-off equiv of the ECO.
   * - R13
     - Scan shift with the new enable logic and the spares off the chains.
     - holds
     - None; the chains use scan flip-flops, and the new terms go to
       functional pins.
     - ``make check-scan`` on the ECO's netlist (checks-eco).
   * - R14
     - Room below M6 for the change's nets at the strip's west end.
     - holds
     - None.
     - ECO route (run 78): 0 violations on M2 to M5.
   * - R15
     - Released nets routed anew lose their wires above M5.
     - defect (high)
     - Section 17.4: a released net that only gains a pin keeps its wires;
       the stage fails if a released net that it touches has a wire above
       M5 and loses a pin; the write enable is taken ahead of the lane
       enables' drivers, so no enable net moves; the router holds every
       other net as fixed wiring, and the read address's nets that run on
       M6 and M7 keep those wires.
     - Sign-off frozen of the ECO (layers V5 to Pad unchanged).
   * - R16
     - The cluster mix against release 1.5's change, which would need five
       clusters.
     - defect (medium)
     - Section 16.2 states it; the register file and its pins have seven
       clusters within the reach. The mix is unchanged.
     - Spare check (reach) and run record 74.
   * - R17
     - The gaps between the SRAMs at x 10.5 and 503.5 reach 26.3 um; the
       row channel's bound is wrong at its east end.
     - defect (medium)
     - Three clusters in each gap, and the derivation corrected (section
       16.3); the check measures to the placed clusters.
     - ``make check-spares`` (top reach 24.4 um, run 77).
   * - R18
     - The top's spare share against which area.
     - question
     - Section 16.5: the final layout's standard cells, spares included,
       without fill, taps and end caps.
     - ``make check-spares`` prints the area it divides by.
   * - R19
     - The reset of a spare flip-flop at the top, its scan, the order of
       the flow's steps.
     - question
     - Section 16.4: the reset of its clock's domain, a used spare
       flip-flop listed as a register off the chains, the order stated.
     - None until a change uses a spare flip-flop; release 1.7.1 uses none.
   * - R20
     - The frozen layers.
     - holds
     - None.
     - Sign-off frozen of the ECO.
