==============================================================================
specification.rst    Short-range force engine specification
==============================================================================

1 Design
========

The engine evaluates the short-range part of the PPPM force for one chaining
mesh of a cosmological N-body accelerator, and a chip carries 32 engines. It
requests particles cell by cell from particle memory on its west side,
evaluates every pair inside the cutoff in eight pair-force tiles, and streams
force records to the integrator on its east side. Its registers are written
over AXI4-Lite from the north side. The kit is ASAP7. The core clock ``clk``
runs at 1.06 GHz (943 ps) at SS, 0.63 V and 100 C, and the fabric clock
``aclk`` runs at 530 MHz, asynchronous to ``clk``.

The design has two levels. The tile (``srf_tile``) evaluates one pair per
cycle, is hardened once and is placed eight times. The top (``srf_top``)
holds the eight tiles, four ``fakeram_256x128`` SRAMs and its own logic. Two
SRAMs hold the j lists (the j banks) and two hold the j reaction sums (the
reaction banks), each pair used in turn. Throughput is eight pairs per cycle
in full passes. Each tile holds four i-particles, so a group is 32
i-particles and a pass over a list of L entries takes 4L cycles. 64
i-particles against 256 j-particles are two groups of one 1,024-cycle pass
each, 2,048 cycles in all.

Ports and registers are specified in the interface specification. The
integration notes list the views, pins and budgets that chip integration
needs.

Sizing parameters are package constants in ``srf_pkg``, listed in the next
table. The tile is instantiated with no parameter override.

.. table:: Package constants

   ================  =====  =====================================================
   Name              Value  Meaning
   ================  =====  =====================================================
   ``SLOTS``         4      i-particles per tile, allowed 4 to 12 (section 12)
   ``TILES``         8      tiles, two rows of ``COLUMNS``
   ``COLUMNS``       4      tiles per row
   ``GROUP``         32     i-particles per group, ``TILES * SLOTS``
   ``LIST``          256    j entries per list
   ``PIPE_DEPTH``    27     pair pipeline depth D (section 3.1)
   ``TILE_LATENCY``  32     j beat in to reaction out, ``D + SLOTS + 1``
   ================  =====  =====================================================

``PIPE_DEPTH + SLOTS`` must not exceed 31, so that ``TILE_LATENCY`` stays
within 32 cycles. With D = 27 only SLOTS = 4 of the allowed range keeps this
rule, and the latency is then exactly 32 cycles.

2 Number formats
================

2.1 Positions
-------------

Each coordinate is an unsigned 32-bit periodic fixed-point number. The box is
2^32 units on each axis, and a particle carries x, y, z and a 32-bit index.

2.2 Difference and narrowing
----------------------------

For a pair (i, j) and each axis the difference is ``d = (x_j - x_i) mod 2^32``
read as a signed 32-bit number, which is the minimum image.

The difference is narrowed by the programmed shift ``k = SHIFT`` (0 to 15)
with round to nearest, ties to even, so that narrowing is symmetric in sign::

    q = d >>> k                      (arithmetic shift, floor)
    r = d mod 2^k                    (the k low bits, unsigned)
    n = q + 1  if k > 0 and (r > 2^(k-1) or (r == 2^(k-1) and q is odd))
    n = q      otherwise

The narrowed difference ``n`` must lie in -(2^19 - 1) to 2^19 - 1 on every
axis. If it does not, or if ``d = -2^31`` (half the box) on any axis, the pair
is out of the cutoff. The range is symmetric and the half-box difference is
excluded, so the pair (j, i) gives exactly ``-n`` on every axis, or is out as
well.

The shift follows the mesh. With N cells per axis, k is the smallest value
with 2^(19+k) at least two cell widths (2^33/N units), for example k = 4 at
1024 cells and k = 13 at 3 cells. When the axes have different counts, N is
the smallest of the three, whose cells are the widest. No mesh of 3 to 1024
cells needs k above 13, so the values 14 and 15 are reserved. The tile still
narrows by them as written above.

2.3 r-squared and cutoff
------------------------

``r2 = nx^2 + ny^2 + nz^2``, an unsigned 40-bit number. ``s = r2 + EPS2``, an
unsigned 41-bit number. RC2 and EPS2 are unsigned 40-bit numbers in narrowed
units.

A pair is *in* when the i slot is occupied, no axis overflowed, ``r2 < RC2``
and ``s != 0``. A pair that is not in contributes exactly zero to every sum. A
particle paired with itself has n = 0 on every axis, so it contributes zero
whether it is in or not.

2.4 Normalization
-----------------

``e = floor(log2(s))`` (0 to 40). The mantissa fraction ``t`` is the 20 bits
below the leading one, padded with zeros where e < 20::

    t = floor(s * 2^(20-e)) - 2^20        (0 <= t < 2^20)
    p = e mod 2,  h = e div 2              (h is 0 to 20)

2.5 Softened term
-----------------

``(r2 + eps2)^(-3/2) = g_p(1 + t/2^20) * 2^(-3h)`` where ``g_0(m) = m^(-3/2)``
and ``g_1(m) = 2^(-3/2) m^(-3/2)``. Each ``g_p`` is a fixed degree-7
polynomial in ``t/2^20`` with its own coefficient set, so the parity of the
exponent is folded into the coefficients. The coefficients ``c[p][0..7]`` are
signed 28-bit integers in units of 2^-24, listed in section 2.9. Evaluation is
by Horner's rule with truncation at each step::

    a7 = c[p][7]
    a  = c[p][n] + ((a(n+1) * t) >>> 20)        for n = 6 down to 0
    G  = a0                                       (signed 28-bit, units 2^-24)

Every intermediate lies in -2^27 to 2^27-1. The softened term is
``S = G * 2^(-24-3h)``.

2.6 Correction polynomial
-------------------------

The correction uses ``u = min(r2 >> USHIFT, 2^16 - 1)``, an unsigned 16-bit
fraction (u / 2^16). The coefficients COEF0 to COEF5 are signed 24-bit
registers in units of 2^-20. Evaluation is by Horner's rule, with every value
a signed 32-bit number in units of 2^-24 that wraps modulo 2^32::

    b5 = COEF5 << 4
    b  = (COEFn << 4) + ((b(n+1) * u) >>> 16)    for n = 4 down to 0
    B  = b0

The correction is ``P = B * 2^(-24-PEXP)``, with PEXP from 0 to 63. Software
keeps the coefficients small enough that no step wraps.

2.7 Kernel value
----------------

The kernel is ``K = S - P``, formed as follows with ``ea = 3h`` and
``eb = PEXP``::

    if ea <= eb:  x = G;                        y = B >>> min(eb - ea, 63);  eref = ea
    else:         x = G >>> min(ea - eb, 63);   y = B;                        eref = eb
    diff = x - y                                (signed, at most 34 bits)

If diff is zero the kernel is zero. Otherwise ``sg`` is the sign of diff,
``mag = |diff|`` and ``L = floor(log2(mag))``. The magnitude is rounded to a
15-bit significand ``M`` (14 fraction bits) with round to nearest, ties to
even::

    if L <= 14:  M = mag << (14 - L)
    else:        M = RNE(mag / 2^(L-14))
    if M == 2^15: M = 2^14, L = L + 1
    X = L - eref                                (signed 8-bit)

The kernel float is ``{zero, sg, X[7:0], M[13:0]}`` and its value is
``(-1)^sg * (M / 2^14) * 2^(X - 24)``. A pair that is not in has a zero
kernel.

2.8 Force contribution and sums
-------------------------------

For each axis a, with ``n_a`` the narrowed difference::

    m   = M * |n_a|                             (unsigned, below 2^35)
    sh  = X - 38 + FSCALE                       (FSCALE signed 8-bit)
    if sh >= 0: v = m << sh
    else:       v = RNE(m / 2^(-sh))            (zero when -sh > 40)
    v   = min(v, 2^39 - 1)                      (saturation)
    c_a = -v  if sg xor (n_a < 0)  else  v      (40-bit two's complement)

A zero kernel gives c = 0. The force on i is the sum of c over its pairs, and
the reaction on j is the sum of -c. Every sum is a 40-bit two's complement
number that wraps modulo 2^40, so sums are independent of order. The rounding
in the alignment acts on the magnitude, so the pair (j, i) gives exactly -c.

2.9 Coefficient table
---------------------

The fixed coefficients of the softened term are given in the next table. They
are a degree-7 minimax fit refined in fixed point, generated by
``model/kernel_coefficients.py`` and held in ``rtl/tile/srf_kernel_pkg.sv``.

.. table:: Softened-term coefficients c[p][n], units of 2^-24

   ===  ============  ============
   n    c[0][n]       c[1][n]
   ===  ============  ============
   0        16777136       5931615
   1       -25155555      -8893834
   2        31239012      11044659
   3       -34847210     -12320347
   4        33061366      11688958
   5       -23498956      -8308135
   6        10474866       3703424
   7        -2119044       -749195
   ===  ============  ============

Over all 2^20 values of t the worst relative error of the softened term
against double precision is 2^-17.35, which is 0.667 ulp of the kernel format
after rounding to 15 bits (0.658 ulp for p = 0, 0.667 ulp for p = 1).

3 Tile
======

3.1 Pair pipeline
-----------------

The tile evaluates one pair per cycle in a pipeline of D = 27 stages,
numbered 0 to 26 from the broadcast register. The pair of slot s of a j beat
that enters on the pins in cycle T is in stage n in cycle T + 1 + n + s. The
stages are grouped as in the next table, and the correction polynomial runs
beside the softened term.

.. table:: Pair pipeline stages

   ========  ====================================================================
   Stages    Work
   ========  ====================================================================
   0         broadcast register and beat decode
   1         held j particle, slot select, three 32-bit periodic differences
   2         narrowing of each difference to 20 bits, range check
   3         three 20-bit squares
   4         r2 + EPS2, correction argument u
   5         cutoff compare, leading one of r2 + EPS2, mantissa fraction t
   6 to 19   softened term, seven Horner steps of two stages each
   10 to 19  correction polynomial, five Horner steps of two stages each
   19 to 22  exponent alignment, kernel subtraction, magnitude and leading one,
             rounding to the 15-bit significand
   22 to 25  magnitudes of the differences, half products and scale, products,
             alignment and sign
   26        i sum ring add, j reaction add with clear
   ========  ====================================================================

Every multiply-add step takes two stages. A step of the softened term forms
the partial products ``a * t[19:10]`` and ``a * t[9:0]`` in its first stage
and adds them to the coefficient in its second. A step of the correction
takes the low byte of u in its first stage and the high byte in its second.
Steps of one stage did not meet 943 ps at SS. The split makes the pipeline
seven stages longer than the 20 of the first synthesis, and the latency rule
then allows only SLOTS = 4 (section 12). The arithmetic is that of sections
2.5 and 2.6, so the split changes no result.

The correction argument waits in stages 5 to 9, because holding its 16 bits
costs fewer registers than holding the polynomial's value. The narrowed
differences ride the pipeline signed from stage 3 to stage 22, where their
magnitudes are taken for the force products. The force scale is a power of
two applied in the alignment, so it needs no stage of its own.

3.2 Slots and sums
------------------

Each of the SLOTS slots holds an i position, a shadow copy for the next group,
a 120-bit entry of the i sum ring and a 120-bit drain register. A j beat is
held for SLOTS cycles and is paired with slots 0 to SLOTS - 1, one a cycle.
The ring turns one place per pair, so each slot's 40-bit add repeats every
SLOTS cycles. The j reaction is a single-cycle 40-bit add that clears on
slot 0, because consecutive j beats follow each other with no gap. It leaves
the tile after the last slot, ``TILE_LATENCY`` cycles after its beat entered.

When the pairs of a group's last j beat are summed, each slot's final sum is
copied from the tail of the ring into its drain register, one cycle after the
slot's last pair. A drain beat reads its drain register in the cycle before
its result leaves, so that the result follows the beat by ``TILE_LATENCY``
cycles like every other result. Section 6.4 gives the rule that keeps this
read ahead of the next group's copy.

The tile's ports, beats and timing rules are given in the interface
specification, section 9.

3.3 Pair gating
---------------

A pair that is not in contributes nothing, so the stages from the cutoff
compare on load only for pairs that are in. The pipeline carries two bits a
stage, each in a reset shift register that is not gated.

* ``valid[n]``: stage n holds a pair. It starts at the slot select.
* ``live[n]``: stage n holds a pair that is in, for n from 5 to 26. The
  cutoff compare of stage 5 forms ``live[5] = valid[5] & in``, and the chain
  shifts it on.

The register groups that load at stage n take their clock gate's enable as
given in the next table.

.. table:: Enables of the stage registers

   =========================================  ======================================
   Registers                                  Enable
   =========================================  ======================================
   stages 1 to 4, difference line stages 3    ``valid[n]``
   and 4, pair flags (stages 2 to 26)
   softened term, correction argument,        ``live[n]``
   correction, kernel, difference line
   stages 5 to 21, force stages 22 to 24
   force values (stage 25)                    ``valid[25]`` and (``live[25]`` or a
                                              live value held)
   i sum ring (stage 26)                      ``valid[26]``
   j reaction (stage 26)                      ``valid[26]`` and (``live[26]`` or
                                              slot 0)
   =========================================  ======================================

An out pair leaves every stage register from 5 to 24 holding the last live
pair's values. The stage-25 value registers load every live pair and the
first out pair after one, which loads zero, so between live pairs they hold
zero and the stage-26 adders take them as they are. A flag beside them, set
by the reset, records whether they hold a live pair's value. The i sum ring
still turns on every pair, and an out pair in slot 0 still clears the j
reaction. An out pair in a later slot would load the reaction with its own
value, so its gate stays shut.

Nothing else changes: the arithmetic, D, ``TILE_LATENCY``, the flags, the
drains and every result are those of sections 2, 3.1 and 3.2. The kernel's
zero flag no longer needs the in bit, since only pairs that are in reach it.
In scan shift every gate opens on its test enable, whatever the enables.

4 Top
=====

4.1 Units
---------

The top's logic consists of the units in the next table.

.. table:: Units of the top

   =======================  ==============================================  =====  ==================================
   Unit                     Function                                        Clock  Modules
   =======================  ==============================================  =====  ==================================
   Register file            AXI4-Lite slave, configuration, status, irq     aclk   ``srf_regfile``
   Crossings                START, DONE, BUSY, reset synchronizers          both   ``srf_cdc``, ``srf_reset_sync``
   Scheduler                cell walk, requests, passes, drains, stalls     clk    ``srf_plan``, ``srf_pass``,
                                                                                   ``srf_pairs``, ``srf_run``
   Particle intake          answer check, j bank fill, i load queue         clk    ``srf_intake``
   Banks                    two j banks and two reaction banks              clk    ``srf_banks``
   Broadcast trunks         one per row, one register stage per column      clk    ``srf_trunk``
   Reduction chains         one per row, one adder per column, final adder  clk    ``srf_reduce``, ``srf_reduce_join``
   Read-modify-write        reaction update, write-back delay line          clk    ``srf_rmw``, ``srf_wbline``
   Force output             index queue, readout, output queue, records      clk    ``srf_readout``, ``srf_force_out``
   =======================  ==============================================  =====  ==================================

4.2 Broadcast and reduction
---------------------------

The broadcast is systolic. The scheduler's beat register feeds both trunks,
and column c of either row receives a beat 1 + c cycles after it leaves that
register. A beat therefore fans out to two tiles and the next trunk stage
only.

A row's reduction chain runs west to east beside its trunk. Stage c adds tile
c's result to the sum from stage c - 1 in the cycle in which both arrive, and
a final adder joins the two row sums. All eight reactions of one j beat are
thus added in lockstep. The final adder takes two stages, because the row
sums arrive from the far ends of both strips. The first adds the low 20 bits
of each 40-bit component and keeps their carries, and the second adds the high
20 bits with those carries. Each component wraps at 40 bits (section 2.8).

The reduced result reaches the read-modify-write ``RESULT_DELAY`` cycles after
the beat left the scheduler. The delay is the sum of the terms in the next
table, which are constants of ``srf_core_pkg``.

.. table:: Result delay from the scheduler's beat register

   ================  =====  ====================================================
   Term              Value  Path
   ================  =====  ====================================================
   ``TRUNK_DELAY``   1      beat register to the trunk stage of column 0
   ``TILE_LATENCY``  32     tile pins, j beat in to reaction out
   ``CHAIN_DELAY``   4      ``COLUMNS`` chain stages, column 0 to the east end
   ``JOIN_DELAY``    2      two stages of the final adder
   ``RESULT_DELAY``  39     total, the cycle of the result and of its write
   ================  =====  ====================================================

A beat that leaves the scheduler in cycle b reaches the tiles of column c in
cycle b + 1 + c. Their results leave in cycle b + 33 + c, and the chain stage
of column c holds the row sum up to that column in cycle b + 34 + c. Both row
sums are complete in cycle b + 37, and the final adder delivers their sum in
cycle b + 39.

The write-back fields of the beat (drain flag, bank select or group parity,
entry or drain position, first-pass flag, last-pass flag, last-drain flag)
ride a delay line beside the result path. Stage k of the line holds the
fields of the beat that left the scheduler k cycles before. The line ends one
stage short of ``RESULT_DELAY``, and each user at the east end (the
read-modify-write, the index lookup of the force output, and the readout's
copies of the bank cycles and drains) loads its own registers from the line a
cycle before it needs the fields. No logic then follows the long route from
the line, which the placer keeps in the west, to its users in the east
region.

This works only because every tile has the same latency. An assertion in the
RTL compares each tile's result kind with the write-back line in every cycle.

4.3 Banks
---------

Each bank is one SRAM behind the wrapper ``srf_sram_256x128``, which registers
the macro's inputs and its read data. A read presented in cycle n gives its
data in cycle n + 3, held until the next read returns. A write presented in
cycle n reaches the macro at the end of cycle n + 1.

A j bank is used by the intake (fill), the pass (j reads three cycles ahead
of the beat) and the readout (indices). A reaction bank is used by the
read-modify-write (read and write) and the readout. The state of the bank
pair separates the fill from the other users. The pass and the
read-modify-write keep their cycles, and the readout takes only the cycles
that they leave free on its pair's banks (section 6.5). An assertion checks
that no bank has two users in one cycle. The pass copies each j entry when
its read returns, because the wrapper holds its read data only until the next
read, which may be the readout's.

The wrapper has no reset. The core holds ``ce`` low while it is in reset, so
the macro sees no access then, and its contents are never read before they
are written (section 6.6).

4.4 Force output
----------------

The index queue holds the particle indices of the live groups, one half of
GROUP indices for each group parity. At most two groups are live, so two
halves suffice. The intake writes a group's indices through a register of its
own, one cycle after it decodes each particle beat, because the particle port
is on the west edge and the index queue in the east region. A drain result
takes its index from the half of its group. The lookup takes the drain's
position from the write-back line two cycles before its sum arrives,
registers a one-hot select of the entry, and reads the queue through that
select into a register in the next cycle, so the index and the sum reach the
output queue in the same cycle. A reaction record takes its index from the j
bank entry.

The output queue has eight places of one record each. A place is reserved
when the beat or read that will produce its record is issued. A drain takes
a place while one is free, and a readout read takes one only while two are
free, so a drain always finds a place. A place is freed when its record's
first beat leaves the queue. The count of free places stands with the
scheduler and the readout that use it, so a freed place comes back to the
count through ``RETURN_DELAY`` (2) registers and counts two cycles later. This
only delays later reservations.

Records leave as two beats on the force stream. The second beat waits in a
register beside the queue. Both beats pass a port register, which drives
``force_valid``, ``force_last`` and ``force_data``, and a skid register. The
next beat is taken from the queue whenever the skid register is empty, which
depends on registers only, so ``force_ready`` reaches no further than those
two registers. A beat taken while the port register waits for
``force_ready`` goes to the skid register, and the port register reloads from
the skid register first. The stream then keeps one beat a cycle while
``force_ready`` stays high, and its order when it falls. The force output is
empty when every place is free, the second beat, skid and port registers hold
nothing, and the last record has been counted in RECORDS.

5 Work order
============

The i-cells are walked in x-fastest order from ISTART, wrapping each axis at
its size, for ICOUNT cells. The neighbourhood of an i-cell is the cell itself
followed by the 13 half-shell neighbours, in this order of (dx, dy, dz):
(1,0,0), (-1,1,0), (0,1,0), (1,1,0), (-1,-1,1), (0,-1,1), (1,-1,1), (-1,0,1),
(0,0,1), (1,0,1), (-1,1,1), (0,1,1), (1,1,1), each wrapped periodically.

An i-cell of N particles has ceil(N / GROUP) groups, and particle p of a group
goes to tile p mod 8, slot p div 8. The neighbourhood is split into lists of
at most LIST entries in the order above. Entries from the i-cell itself carry
the no-reaction flag. If the whole neighbourhood fits one list, the list stays
resident for every group of the cell and its reactions accumulate over all
groups. Otherwise every list is fetched again for each group.

Pairs inside the i-cell are evaluated in full with their reactions
suppressed. A pair with a half-shell neighbour counts once for the i particle
and once, as a reaction, for the j particle.

The engine keeps at most one cell request outstanding. A request with count 0
is a probe, answered by the header alone.

6 Scheduling rules
==================

6.1 Planning an i-cell
----------------------

For each i-cell the scheduler first probes the 14 cells of the neighbourhood,
which gives every cell's total N. With T the sum of the 14 counts and N_i the
i-cell's own count, the cell is planned as follows.

* Every i-cell gets all 14 probes. An i-cell with N_i = 0 is then skipped.
* The neighbourhood is cut into ceil(T / LIST) lists. List l holds entries
  LIST * l to LIST * l + LIST - 1 of the neighbourhood in the order of
  section 5, and is fetched by one request per cell that it overlaps.
* The cell has G = ceil(N_i / GROUP) groups. Group g is fetched by the
  request (i-cell, GROUP * g, GROUP).
* If T <= LIST the single list is resident. It is fetched once and serves G
  passes. Otherwise every list is fetched once per group.
* Requests are issued in this order: probes, group 0, the lists of group 0,
  group 1, the lists of group 1 (non-resident only), and so on.
* The probes, and the requests of each list, name their cells in the order of
  section 5, the i-cell first.
* Lists take the two bank pairs in strict alternation, starting with pair 0
  at the start of each run.

A header whose count differs from the probe, a beat beyond the planned number
and an answer that ends short all set PROTO_ERR. The answer is still taken up
to its last beat, and beats beyond the planned number are dropped.

6.2 Passes
----------

Passes run in the order (group, list). A pass broadcasts every entry of its
list once, one JPART beat every SLOTS cycles when nothing stalls. The first
JPART of the first list of a group carries ``bc_first``, and the last JPART of
the last list of a group carries ``bc_last``. A pass starts only when its list
is filled. The group's first JPART waits until the group's answer has ended
and every load of the group has been issued.

Consecutive passes run back to back. The next group is loaded into the shadow
slots in the broadcast cycles between j beats, and the other bank pair is
read out and filled during the current pass. In a pass of L entries there are
L * (SLOTS - 1) free broadcast cycles, 768 in a full pass, against 64 for the
loads and drains of a group. Full passes therefore keep eight pairs per
cycle.

6.3 Broadcast cycles
--------------------

Each broadcast cycle carries at most one beat, chosen in this order of
priority: JPART, IDRAIN, ILOAD, CONFIG, IDLE. The three CONFIG beats of a run
are sent at its start, and loads wait until they have been sent, so every
tile is configured before it receives a position. A run starts only after the
previous run has ended, and a run ends only after the last result has left
the tiles, so the CONFIG beats meet a pipeline that has been idle for at least
``TILE_LATENCY`` cycles. Drains of a group may start in the cycle after its
last JPART.

6.4 Drains
----------

The last JPART of a group waits until every drain of the previous group has
entered and at least SLOTS + 1 cycles have passed since the last of them.

The rule follows from the tile's timing. A drain beat that enters in cycle t
reads its drain register in cycle t + D + SLOTS, just before its result
leaves. The next group's last JPART, entering in cycle T, makes slot s's final
sum visible in the drain register from cycle T + D + s + 2, which for slot 0
can be nearly SLOTS cycles before that JPART's own reaction leaves. With
T >= t + SLOTS + 1 every new sum becomes visible at least three cycles after
the last read of the previous group.

The earlier rule let that JPART enter one cycle after the last drain. In the
failing case, at SLOTS = 8 and D = 19 as first planned, a group had three
particles all in slot 0, and the next group's only j beat was also its last.
The next group's slot 0 sum reached the drain register about 21 cycles later,
while the drain read it about 27 cycles later. One force was lost and the next
group's sum left under the first group's index.

A drain is issued only when the output queue holds a free place for it beyond
every record already in flight (section 4.4).

6.5 Bank pairs and updates in flight
------------------------------------

Each of the two bank pairs (one j bank and one reaction bank) moves through
FREE, FILLING, READY, PASSING, SETTLING and FREE. A list is filled into a
FREE pair. After a pass the pair is released to SETTLING, or returns to READY
when its list is resident and the group was not the cell's last.

Every JPART without the no-reaction flag issues one reaction update, whose
write is presented ``RESULT_DELAY`` (39) cycles after the beat left the
scheduler. The bank select rides the write-back line with the update, and
each pair counts its updates in flight. The scheduler stands in the west
region and the read-modify-write in the east, so every retired update goes
back to the scheduler through ``RETURN_DELAY`` (2) registers. An update
therefore counts as retired, and as written for the readout, from the third
cycle after its write is presented. A drain result goes back to the scheduler
through the same two registers, and frees its half of the index queue only
then (section 6.8). The delay only holds a pair or an index half a little
longer than needed.

The readout takes the pairs in the order in which their lists were filled, and
starts on a pair as soon as its list is complete. It reads entry e, from the j
bank for the index and from the reaction bank for the sum, once the last pass
over the list has written e. The last pass writes the entries after the
i-cell's own ones in entry order, so the pair counts the writes of its last
pass, and the readout may read entry e when e is below the number of own
entries plus that count. A read uses a cycle in which neither the pass nor the
read-modify-write uses the pair's banks, and it waits for two free places in
the output queue. A read is skipped in a cycle in which a drain result is
three cycles from the output queue, so that the two records never reach the
queue together. Each read sends one reaction record.

A pair becomes FREE when its readout has read every entry and its last read
has returned, the pair is SETTLING, and no update of the pair is in flight.
No update can then land in a bank after its pair has been read out and
refilled.

The readout follows the last pass rather than waiting for SETTLING, because
with a readout after SETTLING the sustained workload fell to 7.79 pairs per
cycle at SLOTS = 4.

6.6 First-pass writes
---------------------

The first pass over a list writes each reaction sum without reading the
bank, by a first-pass flag that rides the write-back line. Later passes over
a resident list read, add and write. A bank therefore needs no clearing after
a reset, after a release or after power-up, and no old or unknown entry can
enter a sum.

6.7 Read-modify-write window
----------------------------

The read-modify-write presents its read and its write from registers that
it loads from the write-back line one cycle before. Each reaction bank has its
own 120-bit adder on its own read data, with its own registered copy of the
first-pass flag, so no bank select stands between the read data and the
adder. The timing of one update is given in the next table, for a beat that
left the scheduler in cycle b.

.. table:: Read-modify-write of one update

   ==========  ====================================================
   Cycle       Step
   ==========  ====================================================
   b + 35      read fields taken from stage 35 of the line
   b + 36      read presented to the wrapper (not on a first pass)
   b + 38      write fields taken from stage 38 of the line
   b + 39      read data returned, sum from the final adder, write
               of the sum plus the read data (the sum alone on a
               first pass) presented
   b + 40      write reaches the macro at the end of the cycle
   b + 42      first cycle in which the readout may read the entry
   ==========  ====================================================

A read of the same entry presented in cycles b + 37 to b + 39 would see the
old value, so the window is three cycles long. No register fits between the
read data and the write. Updates reach the read-modify-write at least SLOTS
cycles apart, and with four cycles from read to write at SLOTS = 4 the write
of one update would fall in the cycle of the next update's read on the same
single-port bank.

An entry is updated only by the JPART of that entry, once in each pass over
its list. A list that is fetched for each group is passed once and never
replayed. A resident list is replayed by the consecutive groups of its
i-cell, and between two updates of entry e the whole list of L entries is
broadcast, each JPART at least SLOTS cycles after the one before. The
shortest revisit is therefore L * SLOTS cycles. A resident list that is
replayed by two or more groups holds the whole i-cell, which then has at
least GROUP + 1 = 33 particles, so L is at least 33 and the revisit is at
least 132 cycles, far outside the three-cycle window. A readout read of an
entry is presented no earlier than the third cycle after its last write is
presented (section 6.5), when that write has reached the macro.

No forwarding path is built, because it could never act and no test could
cover it. An assertion on every update checks that no read of the entry
falls inside the window and that a bank is never read and written in one
cycle.

6.8 Stall rules
---------------

The conditions for which the scheduler waits are collected in the next table.
Everything else proceeds at once.

.. table:: Stall rules

   ===============================  ==========================================================
   Step                             Waits until
   ===============================  ==========================================================
   any cell request                 the previous answer has ended and ``creq_valid`` is low
   group request                    the shadow slots are free and the index queue half of
                                    its parity is free (every drain result of the group two
                                    before has come back through the two return registers)
   list request of a new list       the next bank pair in alternation is FREE
   particle beat (``part_ready``)   a request is outstanding, from the cycle after particle
                                    memory takes it, and during a group answer the load
                                    queue has room for two more beats (``part_ready`` comes
                                    from a register)
   first JPART of a pass            its bank pair is READY
   first JPART of a group           the group's answer has ended and every load of the group
                                    has been issued
   any JPART                        SLOTS cycles after the previous JPART
   last JPART of a group            every drain of the previous group has entered, plus
                                    SLOTS + 1 cycles (section 6.4)
   IDRAIN                           no JPART in the cycle, and a free place in the output queue
   ILOAD                            no JPART or IDRAIN in the cycle, and the CONFIG beats sent
   readout read of entry e          the last pass has written e, neither the pass nor the
                                    read-modify-write uses the pair's banks in the cycle, two
                                    free places in the output queue, and no drain result
                                    three cycles from the queue
   pair FREE after its readout      every entry read and returned, SETTLING, and no update
                                    in flight (retirements counted after two registers)
   force beat                       ``force_ready``
   ===============================  ==========================================================

6.9 End of a run
----------------

A run ends when every i-cell has been walked, every pass, drain and readout
is done, both bank pairs are FREE and the force output is empty (section
4.4), so the last record has left on the force stream and has been counted.
CYCLES, RECORDS and PROTO_ERR are then held, and the DONE event crosses to
the fabric clock.

7 Resets and crossings
======================

7.1 Reset synchronizers
-----------------------

Both resets are asynchronous at the pins. Each is synchronized into both clock
domains by a plain two-flop synchronizer, which gives the four internal resets
in the next table. Every other flip-flop has a synchronous reset, or has none
where its contents are qualified by a valid or live bit that is reset.

.. table:: Internal resets

   ==================  =======  =====  ===============================================
   Internal reset      From     Clock  Holds in reset
   ==================  =======  =====  ===============================================
   core, in clk        rst_n    clk    core and tiles (through distribution registers),
                                       core ends of both handshakes, the captured
                                       configuration, the run state behind BUSY
   fabric, in clk      aresetn  clk    core ends of both handshakes
   core, in aclk       rst_n    aclk   fabric ends of both handshakes, DONE, PROTO_ERR,
                                       irq, the captured CYCLES and RECORDS
   fabric, in aclk     aresetn  aclk   the whole register file, fabric ends of both
                                       handshakes
   ==================  =======  =====  ===============================================

The core reset in clk passes one more register for the core and one for each
tile, and the tile registers it once more inside. These distribution
registers are kept apart so that each drives its own partition's tree.

Inside the tile only the beat kind register takes rst_n at the pin, so that a
beat in the first cycle after rst_n rises is accepted. Every other register
with a reset takes it through the tile's own reset register. rst_n empties the
shadow and active slots, clears the pair valid and live chains, the drain
line and the pending reaction, and sets the flag of the force values, and so
discards every pair and result in flight. The tile's
configuration registers have no reset and keep their values through rst_n.
They hold data only, and every run loads them again with its CONFIG beats
before any pair is evaluated. The tile's results during and after a reset are
given in the interface specification, section 9.4.

7.2 Effect of each reset
------------------------

The effect of each reset alone is given in the next table. Both together
have both effects, so a run in progress is aborted and the register file
returns to its reset values.

.. table:: Effect of a reset of one domain

   ====================================  ===============================  ===============================
   State                                 rst_n alone                      aresetn alone
   ====================================  ===============================  ===============================
   Run in progress                       aborted                          continues with its captured
                                                                          configuration
   Pending START                         dropped                          dropped, or started if the core
                                                                          end has already seen it
   Scheduler, tiles, queues              idle                             unchanged
   Bank pair states                      FREE                             unchanged
   SRAM contents                         unchanged, never read before     unchanged
                                         written (section 6.6)
   Configuration registers, IRQ_EN       kept                             reset values
   BUSY                                  0                                the core's run state, 1 until
                                                                          the run ends
   DONE, PROTO_ERR, irq                  0                                0
   CYCLES, RECORDS                       0                                0
   DONE event not yet acknowledged       discarded                        discarded
   Register interface                    open, a START write is held      closed (ready low)
                                         until the reset ends
   Particle and force ports              idle                             unaffected
   ====================================  ===============================  ===============================

A START that was accepted just before aresetn asserts starts a run if the
core end has seen its request before the reset reaches the fabric end, and is
dropped otherwise.

A run that ends while aresetn is in effect raises no DONE, and its CYCLES and
RECORDS are not captured. BUSY falls when it ends. A run that ends at or
before the second clk edge after aresetn rises raises no DONE. One that ends
at the third may or may not raise it, depending on when the released reset
reaches the core end of the DONE handshake, and a later one raises it.

7.3 Minimum reset length
------------------------

Each reset must be held low for at least 16 cycles of clk and 8 cycles of
aclk, whichever is longer, with both clocks running. That is 15.1 ns at the
functional clocks and 160 ns in shift mode.

The longest path that a reset must clear crosses a handshake. A reset reaches
the far end of a handshake through the far domain's synchronizer (two far
cycles), holds it idle from the next cycle, and the near end's synchronizer of
that signal then needs two near cycles to flush. That is three cycles of one
clock and two of the other, about 7.5 ns at the functional clocks. The core
reset reaches every core flip-flop in four clk cycles (synchronizer,
distribution register, tile reset register). The minimum length is about
twice the longest path, and it gives particle memory and the integrator 16
clk cycles to abandon their transfers with this engine (section 7.6).

The two resets may be asserted and released in any order and at any time
relative to each other.

7.4 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. Its ready
and valid outputs are low from at most one cycle after the synchronized reset
reaches the port's logic until that reset ends. The cycle-level
behaviour of each port, and the outcome of a reset in mid-transfer, are given
in the interface specification, section 8.

7.5 START and DONE handshakes
-----------------------------

START (fabric to core) and DONE (core to fabric) are four-phase handshakes
that idle low on both sides. Each request and each acknowledge passes a
two-flop synchronizer into the receiving clock. Either reset holds both ends
of both handshakes idle, so a reset of one domain alone can never complete a
handshake by itself or start one.

A START written while BUSY reads 0 raises the START request. The core end,
on seeing the synchronized request while no run is in progress, captures the
configuration, raises its acknowledge and starts the run in the next cycle.
The fabric end drops the request when it sees the acknowledge, and the core
end drops the acknowledge when it sees the request low. The 338 configuration
bits cross as a bus qualified by the synchronized request. They are stable
then, because BUSY reads 1 from the cycle after the START write and
configuration writes are refused while BUSY.

When a run ends the core raises its DONE request and holds CYCLES, RECORDS and
PROTO_ERR until the next START. The fabric end captures them and raises its
acknowledge in the cycle in which it first sees the synchronized request, and
sets DONE in the next cycle. The core drops the request when it sees the
acknowledge, and the fabric end drops the acknowledge when it sees the request
low.

BUSY is the synchronized level of the core's run state, which covers the
START acknowledge, the run itself and the DONE request, together with the
fabric end's pending START. BUSY therefore falls only after DONE has been set.

Every path between the domains passes one of these synchronizers, and the
constraints bound each such path to 943 ps.

7.6 System contract
-------------------

Particle memory and the integrator see rst_n too. While rst_n is low,
particle memory abandons every request of this engine that it has taken,
including a partly sent answer, and presents no particle beat. The integrator
discards a record of which it has taken only the first beat. Both must have
done so within the minimum reset length, so that no beat from before the reset
is taken as the answer to a request after it. aresetn concerns neither.

8 Clocking
==========

8.1 Clocks
----------

The design has two clocks and two modes, listed in the next table. Both clocks
use a setup uncertainty of 28 ps and a hold uncertainty of 8 ps in every mode,
with 5% on-chip variation on cells and nets. The SRAM's own delays carry 10%,
because its view is typical only.

.. table:: Clocks

   =====  =====  =============================  ==================  ===============
   Clock  Edge   Serves                         Functional          Scan shift
   =====  =====  =============================  ==================  ===============
   clk    west   core, tiles, banks             943 ps (1.06 GHz)   10 ns (100 MHz)
   aclk   north  register file, fabric ends     1,886 ps (530 MHz)  10 ns (100 MHz)
   =====  =====  =============================  ==================  ===============

No clock is derived from another, and no port runs on a divided clock. The
only paths between clk and aclk are the synchronized ones of section 7.

8.2 Clock gating
----------------

Every register group that has an enable is gated by the wrapper ``srf_icg``
around the kit's clock gate, whose test enable is tied to scan_en. A gated
register with a synchronous reset keeps its gate open during reset, so that
the reset acts. The SRAM wrapper gates its request registers and its read
data register in the same way, so it has a scan_en input beside clk, ce, we,
addr, wdata and rdata.

8.3 Clock trees
---------------

Each tile has its own tree from its clk pin, and its insertion delay is part
of its timing views. The top's clk tree runs along both strips to the tiles'
clk pins and to its own registers, and is balanced against the tiles'
insertion delay. The aclk tree serves the register file and the fabric ends
of the crossings, all in the north strip. Port budgets count from the mean
clock arrival at the port registers.

8.4 Latency rule
----------------

The pair latency ``TILE_LATENCY`` is the same in all eight tiles and at most
32 cycles (exactly 32 with D = 27 and SLOTS = 4), because the reduction adds
all eight reactions in lockstep while the write-back fields ride a delay line
of matching length in the top. It runs from the tile's broadcast input port to
its result output port. The tile is one hardened block, so its latency is
equal by construction. The tile testbench measures it, and the top checks
every tile's result timing in every cycle (section 4.2).

9 Floorplan
===========

9.1 Tile
--------

The tile is near-square at a starting utilization of 58%. The flow's current
run synthesizes it to 34,218 cells (6,473 registers) with 5,052.9 um^2 of
cell area, so the core needs 8,712 um^2, which is 93.3 um on a side. In whole
sites and rows the core is 93.366 x 93.420 um (1,729 sites of 0.054 um and
346 rows of 0.27 um), which gives a starting utilization of 57.9%. With
margins of 2.16 um the die is 97.686 x 97.740 um. After scan insertion and
repair the placement holds 35,148 cells plus 1,214 endcap and tap cells, and
fills 65% of the core.

These figures follow the flow's current run. The outline follows the
synthesized area until the top is laid out around it, so it may still move,
and it is then frozen in whole sites and rows.

All signal pins lie on the north edge on M5. The broadcast pins (139) take the
west half in the order of the fields and bits, because the trunk arrives from
the west. The result pins (122) take the east half, because the reduction
chain leaves to the east. The clock sits at the centre of the edge with reset
and scan beside it.

9.2 Top
-------

The top is a 2:1 rectangle with its long side west to east. The tiles form
four columns and two rows. The north row's pins face north, and the south row
is mirrored about the x axis so that its pins face south. Each row's trunk and
reduction chain run west to east in the strip outside the row. Horizontal
signals cannot cross a tile, which blocks M1 to M6.

The outline is derived in the next table from the tile outline of section
9.1 and the SRAM size, and moves with the tile outline until that is frozen.
Column pitches are rounded to 0.432 um, the least common multiple of the M5
track pitch and the site width, so that every tile's pins stay on the top's
tracks.
Row pitches are rounded to whole rows, and the core height to eight rows
(2.16 um) so that the SRAMs' M4 pins stay on their tracks.

.. table:: Top outline

   ================  ==================  ==============================================
   Item              Size (um)           Derivation
   ================  ==================  ==============================================
   Column channel    5.562               5.40 with the column pitch rounded up to the
                                         0.432 um step (103.248)
   Row channel       5.400               whole rows (row pitch 103.140)
   Tile array        407.430 x 200.880   4 x 97.686 + 3 x 5.562 by 2 x 97.740 + 5.400
   Strips            25.920 each         trunk, chain and their registers, section 9.3
   Core height       252.720             200.880 + 2 x 25.0, rounded up to 2.16 um
   Die               514.080 x 257.040   core height + 2 x 2.16, width twice the height
   West region       42.336              two j banks (16.72 um) and the intake, scheduler
   East region       59.994              the rest of the width, two reaction banks (16.72
                                         um), final adder, read-modify-write, force output
   ================  ==================  ==============================================

Both channels are well inside the 12 um limit. The SRAMs are 16.72 x 84 um
with all pins on one short edge (M4). Each faces the logic that uses it. The
j banks stand at the west edge, pair 0 in the north corner and pair 1 in the
south corner, mirrored about the y axis so that their pins face east. The
reaction banks stand at the east edge in the same corners, unmirrored, with
their pins facing west. The 84.5 um between each pair of SRAMs leaves room for
the particle ports on the west edge and the force ports on the east edge.

The east region is wider because it holds the force output, the largest unit
of the top (3,512 registers, of which the index queue holds 2,048). A fence
keeps the force output, the final adder and the reaction banks' wrappers in
the east region, because otherwise the placer spreads the index queue over the
die and the force port's paths cross the array. The register file and the
crossings lie in the north strip near the west end, under the register
interface's pins.

9.3 Strips
----------

A strip carries its row's trunk (about 141 bits) and reduction chain (120
bits), about 260 wires west to east. On M4 alone at a 0.048 um pitch they need
12.5 um of the strip's height, and M2 and M6 run west to east as well. A strip
of 25.92 um therefore also has room for the four trunk stages and four chain
stages of its row (about 1,050 registers and three 120-bit adders), and in the
north strip for the register file and the crossings.

9.4 Layers
----------

Signal routing stops at M6 in the tile and at M7 in the top. The top's pins
are on M4 on the west and east edges and on M5 on the north and south edges.
M8 and M9 carry the power mesh, which reaches the tiles and the SRAMs through
M7 straps and via stacks (section 11.1).

10 Timing budgets
=================

10.1 Top ports
--------------

The top's port budgets are given in the next table. Each is the outside delay
counted from the mean clock arrival at the port registers, and applies both
ways.

.. table:: Port budgets of the top

   ==========================  =====  ======  ==========  ==========
   Ports                       Edge   Clock   Functional  Scan shift
   ==========================  =====  ======  ==========  ==========
   ``creq_*``, ``part_*``      west   clk     470 ps      2 ns
   ``force_*``                 east   clk     380 ps      2 ns
   ``s_axi_*``, ``irq``        north  aclk    850 ps      2 ns
   ``scan_*``                  south  both    470 ps in,  2 ns
                                              380 ps out
   ==========================  =====  ======  ==========  ==========

No path runs combinationally from an input port to an output port. The
budgets leave 943 - 470 - 28 = 445 ps inside for the logic between a particle
memory port and its register, 535 ps for the force ports and 1,008 ps for the
register interface. Port drivers are a BUFx4 cell and port
loads 4 fF.

10.2 Tile ports
---------------

The tile's budgets are derived from the top's registers that face it. A
broadcast input comes from a trunk register in the strip beside the tile. Its
clock to output, the route of up to one column pitch (103.2 um) along the
strip and into the pin, and the skew between the top's tree and the tile's
insertion delay take about 300 ps. The input budget is 400 ps, which leaves
the tile 515 ps to its capture register at the pin.

A result output goes into the reduction chain's adder stage in the strip,
which adds a 40-bit sum and meets its setup in the same cycle. The output
budget is 450 ps for that route and adder, which leaves the tile 465 ps from
its clock to the pin. rst_n and the scan ports carry the same budgets as the
broadcast inputs and the results.

Placement estimates support both budgets. The placed tile drives its result
pins 182 ps after its clock, so it uses 182 ps of its 465 ps window. The
top's placement, timed against an early timing view of the tile, meets the
chain stage with a setup slack of +54 ps. The output budget of 450 ps and the
input budget of 400 ps therefore stand. Both figures come from placement,
and the flat timing across the hierarchy on the routed levels decides.

11 Power and threshold voltages
===============================

11.1 Grid
---------

The tile's grid has M1 and M2 rails on the rows, M5 straps across them and
M6 straps along them at a 5.4 um pitch. The M6 straps are the tile's supply
pins. The top's rows have the same M1 to M6 grid. A mesh of M8 and M9 straps
1.7 um wide, one pair of VDD and VSS every 5.4 um, runs over the whole die,
with M7 straps under it that meet the tiles' M6 pins and the SRAMs' own M5
and M6 straps over their M4 rails. The supply pins of the top are its M9
straps. The IR analysis takes its sources from bumps at a 50 um pitch for
each rail, VSS offset by half a pitch both ways, as three points on the
nearest strap of the rail under each 16 um pad; a script of the project
computes them from the mesh and the die.

11.2 IR drop
------------

Static IR drop must stay within 3% on each rail, counted over both levels,
since their drops add. The budget is shared out as 1.0% inside a tile and
2.0% in the top. Each SRAM counts as 3 mW. Each tile counts at the top with
the power of its own sign-off run, whose workload is sustained full passes,
so the top's share is judged with the real current of the tiles (about
274,000 cells at SLOTS = 4) and not only the SRAMs'. A script of the project
adds the tile's drop and the top's drop at the tile for each rail.

11.3 Threshold voltages
-----------------------

At each level at most 25% of the cells may be SLVT and at least 35% must be
RVT. Synthesis mixes all three flavours. Timing is closed first, and a Vt
recovery stage then brings each level into the mix with no setup or hold
violation left. Leakage and the mix are recorded for each level before and
after that stage. The leakage of a level is that of its own cells, every
cell with a Liberty view except the SRAMs and the tiles, as the timer gives
it at TT and SS with every input at a duty of 0.5. Synthesis at SLOTS = 4
gives the tile 14.6% SLVT, 26.8% LVT and 58.7% RVT cells, and the top's own
logic 1.6%, 3.7% and 94.7%. The first synthesis at SLOTS = 8 gave 17.6%,
25.0% and 57.4% for the tile and 1.0%, 3.8% and 95.1% for the top.

12 Size
=======

12.1 First synthesis
--------------------

The estimates were 27,000 cells for a tile and 16,000 for the top's own logic,
about 232,000 placed cells in all, and the top's own structures put its logic
nearer 22,000 cells. The first synthesis of each level gives the counts in
the next table. It was run on the RTL of commit cc0a60c, at SLOTS = 8 and
PIPE_DEPTH = 20, by ``make synth`` with ``LEVEL=srf_tile`` and
``LEVEL=srf_top``, and its counts are before scan insertion, buffering and
clock trees. The top's count leaves out the tiles and the SRAMs.

.. table:: First synthesis by level, SLOTS = 8

   ===============  =========  =========  ===========  ================
   Level            Estimate   Cells      Registers    Cell area (um^2)
   ===============  =========  =========  ===========  ================
   srf_tile         27,000     35,659     7,085        5,222.6
   srf_top's logic  22,000     26,912     11,536       4,895.1
   All, 8 tiles     232,000    312,184    68,216
   ===============  =========  =========  ===========  ================

12.2 Choice of SLOTS
--------------------

The tile was 32% over its estimate at SLOTS = 8. About 3,800 of its registers
sit in the slots and accumulators and scale with SLOTS, while the pair
pipeline does not. Trial synthesis of the tile at other values of SLOTS,
with the pipeline of 20 stages, gives the counts in the next table.

.. table:: Trial synthesis of the tile by SLOTS

   =====  ==========
   SLOTS  Tile cells
   =====  ==========
   4      32,300
   6      34,700
   8      35,600
   11     37,800
   =====  ==========

SLOTS = 4 is the allowed value nearest the estimate, and it is the chosen
value. It also leaves the latency rule room for a pipeline of 27 stages, in
which every multiply-add step takes two stages (section 3.1). Throughput
stays at eight pairs per cycle, because a pass of L entries takes 4L cycles
for a group of 32 i-particles. With the split steps the tile is 33,808 cells,
6,473 of them registers, in trial synthesis. The planned tile size is
therefore corrected to about 34,000 cells, about 294,000 cells in all with the
top's 22,000. No logic is added or removed to meet an estimate.

12.3 Synthesis at SLOTS = 4
---------------------------

Synthesis at SLOTS = 4 and PIPE_DEPTH = 27, by ``make synth`` for each
level, gives the counts in the next table. The tile's row is from the RTL of
commit e17289a and the top's from commit 771feb4, the netlists of the
signed-off layouts. They are
again before scan insertion, buffering and clock trees, and the top's count
leaves out the tiles and the SRAMs. This synthesis counts 732 tile cells
fewer than the trial synthesis, whose settings differ.

.. table:: Synthesis by level, SLOTS = 4

   ===============  =========  =========  ===========  ================
   Level            Estimate   Cells      Registers    Cell area (um^2)
   ===============  =========  =========  ===========  ================
   srf_tile         34,000     33,076     6,473        4,972.8
   srf_top's logic  22,000     24,732     10,196       -
   All, 8 tiles     294,000    298,460    61,980
   ===============  =========  =========  ===========  ================

The flow's run of the signed-off tile synthesizes the same tile RTL to
34,216 cells of 5,052.9 um^2, with the same 6,473 registers, and the outline
of section 9.1 follows that run. The registers by unit in the next table are
from the RTL before the registered east end of the write-back path, the
two-stage final adder and the port and skid registers of sections 4.2 and
4.4, which add 493 registers to the top.

The registers of each unit at both values of SLOTS are listed in the next
table. Synthesis flattens the combinational cells, so only registers are
counted by unit. The estimates are those of the plan at SLOTS = 8.

.. table:: Registers by unit

   ===========================================  ========  =========  =========
   Unit                                         Estimate  SLOTS = 8  SLOTS = 4
   ===========================================  ========  =========  =========
   Tile slots (positions, shadows, held j)                1,753      977
   Tile accumulators (ring, drain, reaction)              2,045      1,084
   Tile pair pipeline and beat registers                  3,287      4,412
   Force output (index queue, readout, queue)   4,100     5,560      3,512
   Broadcast trunks, two rows                   1,200     1,130      1,130
   Reduction chains and final adder             1,000     1,080      1,080
   Write-back delay line                        500       468        546
   SRAM wrappers                                          1,052      1,052
   Particle intake                                        612        608
   Scheduler                                              773        914
   Register file, crossings, reset registers              861        861
   ===========================================  ========  =========  =========

The pair pipeline gains 1,125 registers with its seven extra stages, and the
slots and accumulators lose 1,737 with half the slots. The index queue holds
two groups of 32 indices of 32 bits (2,048 registers), half its size at
SLOTS = 8. The write-back line grows with the longer result delay.

13 Closure
==========

This section states how the layouts are closed against sign-off and what
each margin of the flow rests on. Run numbers are those of the run table
(runs/README.rst).

13.1 Extraction
---------------

Sign-off extracts the routed DEF with OpenROAD's extraction and the kit's
rules, which put a straight wire's whole capacitance at its far node. The
router's own extraction spreads the capacitance along the wire in segments of
about 50 ohm. On the same DEF the two were compared net by net on the worst
paths: per-layer resistance and capacitance, via resistance (about 1% of a
path's wire delay), the corner's scaling (one set of rules serves every
corner) and coupling. Only the shape of the network differed: a clock root
net of the layouts before the correction, for example, is one 1,867 ohm
resistor with 16 fF at its end in sign-off's extraction, an Elmore delay of
39.7 ps against 27.8 ps in the router's. Timed with sign-off's parasitics, the flow's timing equals
sign-off's within 0.1 ps.

The flow therefore runs the same extraction on the final DEF, with the kit's
rules and the kit's via resistances (stage 6_5_extract), and every stage
after routing (the Vt stage, the views and the hand-off) reads it. Its SPEF
equals sign-off's byte for byte. The next table gives the difference between
the flow's slack and sign-off's on the 20 worst endpoints of sign-off, in ps,
before the correction (the router's extraction) and after it (runs 17 and
18, ``make LEVEL=... correlation``).

.. table:: Flow against sign-off slack, worst 20 endpoints

   ========  ======  ==============================  =================
   Level     Corner  Router's extraction (mean,      Flow's extraction
                     min, max)                       (mean, min, max)
   ========  ======  ==============================  =================
   srf_tile  SS      -7.57, -11.13, -5.93            0.00, 0.00, 0.00
   srf_tile  FF      +0.37, -0.14, +1.08             0.00, 0.00, 0.00
   srf_top   SS      -8.80, -18.59, +5.38            0.00, 0.00, 0.00
   srf_top   FF      +2.84, +2.61, +4.31             0.00, 0.00, 0.00
   ========  ======  ==============================  =================

No residual is left, so no margin is set for extraction.

13.2 Global route against the routed layout
-------------------------------------------

The flow repairs setup and hold at placement, after the tree and at global
route, each on its own estimate of the wires. Setup at global route is
compared with the routed layout's on sign-off's extraction, endpoint by
endpoint at SS (``make LEVEL=... correlation``). Global route is timed on the
estimate that its stage wrote (reports/groute/estimate_slow.spef and
estimate_fast.spef): an estimate made anew from the saved routing guides
reads the top's worst endpoint up to 14 ps differently from the stage's own.

Three causes made global route a poor forecast of the top's routed slack in
the layouts up to release 1.0 (runs 17 to 22):

- The layout tool's repair buffered nets into or over the tiles against
  crosstalk, which no limit of this specification asks for and sign-off does
  not check. At global route it put 13,410 buffers into 12,280 nets and
  took setup from about 0 to -463 ps before setup repair removed some of
  them again, so that the slack after repair followed what that repair
  happened to reach and not the margin. The flow turns these cures off
  (tools/, ``layout_design_settings``); the tile has no such nets, and its
  routed DEF is the same with the setting.
- The estimate priced the routes by the kit's layer values. It put the
  clock tree about 5% slower than routed and the skew of the top's 100 worst
  paths off by 10.3 ps (one standard deviation, up to 30 ps), and priced
  13.7% more capacitance over all nets than the extraction, 28% more on the
  clock nets and 29% more on nets under 2 um (release layout): global
  routing's route of a net is 1 to 4 um longer than the routed net (a gcell
  is 0.57 um), while the summed length by layer equals the routed length
  within 1.3%. Priced by the kit's extraction rules (tools/,
  ``global_route_estimate_rules``), the skew of the same paths is off by
  3.9 ps, and the estimate of run 23 by +5.9% of capacitance over all nets
  (+10% on the clock nets).
- The correlation itself timed global route anew from the saved guides.

Global route still reads most paths worse than routed, since the data
paths keep the extra wire at the pins. The next table gives, for the top's
layouts, the setup slack at global route before and after its repair, the
routed worst slack, and the difference (global route less routed) over the
endpoints within 40 ps of the routed worst slack, in ps. The layouts are
those of run record 23: the release layout (runs 17 to 22) and trials on
commit 65e2170 (runs 23 to 30), then the layouts of the present flow
(runs 33 and 34; run 34 adds the repair of the scan enable's tree against
the slew limit, section 13.6).

.. table:: Top: global route against routed setup at SS

   ===  ========  ========  ======  ======  ======  ======  =====================  =====
   Run  Estimate  Cures     Margin  Before  After   Routed  Mean, min, max         Count
   ===  ========  ========  ======  ======  ======  ======  =====================  =====
   22   layers    on        25      -       -0.7    +34.2   -15.9, -46.1, +5.5     48
   23   rules     on        25      -       +27.7   +32.5   -13.2, -37.0, +0.5     51
   24   rules     on        25, 6   -14.7   +17.3   +36.2   -16.6, -50.3, +5.7     64
   25   rules     on        6       -23.5   -27.6   -6.3    -12.5, -28.7, -0.4     23
   26   rules     at GR     25      -14.7   +28.0   +38.6   -14.0, -26.5, -0.7     20
   27   layers    at GR     25      -32.6   -13.1   +32.8   -16.3, -45.9, +10.6    6
   28   rules     off       25      +9.1    +40.1   +63.7   -22.6, -55.1, -7.9     76
   29   rules     off       12      +1.8    +28.2   +20.1   +9.4, +6.1, +15.8      3
   30   rules     off       21      -5.1    +42.0   +46.6   -7.8, -25.3, +6.4      60
   33   rules     off       21      +13.6   +44.0   +47.6   -9.3, -42.6, +16.1     77
   34   rules     off       21      +13.6   +60.9   +71.1   -13.7, -37.5, +7.6     122
   ===  ========  ========  ======  ======  ======  ======  =====================  =====

"Cures" is the layout tool's crosstalk buffering: on in every stage, off at
global route only ("at GR"), or off in every stage. Run 24 repaired to
25 ps before global route and to 6 ps at it. With the cures on, or on the
layer values, repair at global route did not reach its margin in runs 22, 25
and 27. With the cures off and the rules, it reached it in every layout, and
global route read the routed worst slack 10.1 ps worse in run 34, 3.6 ps
worse in run 33, 4.6 ps worse in run 30, 23.6 ps worse in run 28 and 8.1 ps
better in run 29; the 20 worst routed endpoints of run 34 read 6.8 ps worse
on average (from 14.4 ps worse to 7.4 ps better), those of run 33 7.3 ps
worse (from 15.3 ps worse to 16.1 ps better).

The one endpoint that global route reads more than 1 ps better than routed
in the present flow is the scan input of tile 0 (u_tile0/scan_in, from the
port scan_in[2]): its input budget counts from the mean clock arrival,
which the estimate puts about 21 ps early while the tile's own insertion
delay is fixed in its view, and one of its long nets takes 9 ps more
when routed than estimated. It reads 15.8 ps better in run 29, 16.1 ps
in run 33, where its routed slack is +63.1 ps, and 7.4 ps in run 34.

The setup margin of each stage's repair is derived from these figures: the
Vt stage's setup floor of 5 ps plus the most that global route read better
than routed over the endpoints within 40 ps of the routed worst slack, in the
layouts of the present flow before the margin was set (runs 28, 29 and 30:
15.8 ps), 20.8 ps, rounded up to 21 ps at the top. The first layout made with it
(run 33) reads that endpoint 16.1 ps better, 0.3 ps beyond the figure the
margin was derived from; its routed worst slack is +47.6 ps, and the
margin holds there. In run 34 the most is 7.6 ps (a request gate's enable),
and the routed worst slack +71.1 ps. At the tile global route read every such endpoint worse
than routed (next table), so its margin is the floor alone, 5 ps. Hold is
repaired at FF to 10 ps; the routed hold at FF was 6.6 ps or more in every
top layout above (run 34: 9.5 ps) and 7.9 ps or more in the tile's runs 31 and 32, over the
Vt stage's hold floor of 5 ps. The hold margin is not derived by the rule
above: on the present layouts global route reads hold at FF up to 6.1 ps
better than routed near the routed worst hold slack at the top (run 34),
and 3.2 ps at the tile (run 32), which by that rule would ask for 12 ps and
9 ps. A trial with those two margins (runs 43 and 44, run record 35,
section 5) gave routed hold at FF of +8.75 ps at the tile and +10.65 ps at
the top, against +9.60 ps and +10.58 ps with 10 ps (runs 39 and 40), and no
gain elsewhere: the top's routed setup was +35.4 ps against +71.1 ps, and
its leakage at TT after the Vt stage 20.6 uW against 16.1 uW, on a tile
and a top laid out anew. The flow keeps 10 ps at both levels, and the ECO
stage (section 13.7) holds the 5 ps floor whatever the margin leaves.

``make LEVEL=... correlation`` on the present layouts (runs 32 and 34, with
sign-off's parasitics of the same DEF) gives, in ps:

.. code-block:: text

    srf_tile  corner  timed     against      mean     min     max  endpoints
              SS      router    signoff     -7.60  -10.25   -4.41         20
              SS      flow      signoff     +0.00   +0.00   +0.00         20
              SS      groute    routed      -8.45  -15.48   -4.55         20
              FF      router    signoff     -0.05   -0.15   +0.09         20
              FF      flow      signoff     +0.00   +0.00   +0.00         20
              FF      groute    routed      +0.63   -0.12   +1.42         20
              near the routed worst: SS  -6.79  -15.48   -0.60   349 endpoints
                                     FF  +0.23   -2.22   +3.21   853 endpoints
    srf_top   SS      router    signoff     -4.44  -13.59   +5.49         20
              SS      flow      signoff     +0.00   +0.00   +0.00         20
              SS      groute    routed      -6.76  -14.38   +7.40         20
              FF      router    signoff     +1.08   -0.01   +5.01         20
              FF      flow      signoff     +0.00   +0.00   +0.00         20
              FF      groute    routed      +2.14   -0.93   +6.09         20
              near the routed worst: SS  -13.71  -37.49   +7.55   122 endpoints
                                     FF   +0.42   -6.06   +6.09  1427 endpoints

.. table:: Tile: global route against routed setup at SS

   ===  ========  ======  ======  ======  =====================  =====
   Run  Estimate  Margin  After   Routed  Mean, min, max         Count
   ===  ========  ======  ======  ======  =====================  =====
   21   layers    10      +19.5   +28.2   -11.5, -19.1, -3.4     288
   31   rules     10      +18.7   +22.1   -6.6, -14.9, -0.8      388
   32   rules     5       +10.4   +16.0   -6.8, -15.5, -0.6      349
   ===  ========  ======  ======  ======  =====================  =====

The figures of run 21 are those of its layout's global-route stage repeated
with the stage's estimate written out; the layout is the same.

13.3 Clock layers
-----------------

The top's clock nets route on M6 and M7 only. With M4 allowed, global
routing priced 59% of the trunks on M2 to M4, which the router then put on
M6 and M7; the tree read 110 ps slower than routed, and hold repair added
about 4,500 buffers against that skew. With the clock layers M6 and M7,
global route read setup at -0.7 ps (from -44.8 ps) and the routed top
+34.2 ps before the Vt stage, in the layout of release 1.0 (run 22).

13.4 Channels
-------------

The channels between tiles carry soft placement blockages: they keep the
placer from filling them at the start, and let repair put buffers there. A
layout with hard blockages and the rows cut out of the channels missed setup
by 84.3 ps at global route, on the request gates' enables, which cross the
die.

13.5 Vt recovery
----------------

The Vt stage swaps cells to slower flavours while every path through a
swapped cell keeps 5 ps of setup and of hold slack, timed on the flow's
extraction, which is sign-off's, of the layout that the ECO stage
(section 13.7) passes on. The stage's own figures and sign-off's
differ by 0.25 ps at most (tile setup 5.00 against 5.065 ps and top 5.05
against 5.087 ps in runs 21 and 22; tile 5.01 against 5.04 ps, top 5.00
against 4.83 ps in run 33 and 5.01 against 5.25 ps in run 34). The stage times every
corner in one session; the flow's timing of the same layout one corner a
session equals sign-off's on the 20 worst endpoints (section 13.2). The flat timing of the top with every tile's netlist
and parasitics reads the tiles' own paths as the tiles alone do (+5.0 ps at
SS, run 18), so the 5 ps are a floor that the Vt stage keeps, not an
allowance for another reading.

Hold at FF on paths from input ports reads differently with every corner in
one session. The input budgets count from a register's clock arrival, and
with the slow and fast corners loaded together that arrival at FF comes
out later: on the tile's worst hold path (bc_data[18] into beat_data[18],
layout of runs 39 to 42) the input delay is 92.97 ps in a session of both
corners and 89.55 ps in a session of the fast corner alone, and the slack
11.17 against 7.76 ps; sign-off, one corner a session with its own timer,
reads 8.74 ps. The Vt stage's report gives the tile's worst hold at FF as
9.60 ps and the top's as 10.58 ps, sign-off 8.74 and 10.60 ps, and the
flow's timing one corner a session 7.76 and 9.48 ps (``make LEVEL=...
correlation``, table routed_FF.tsv). The stages that time both corners in
one session (repair, and the Vt stage's swaps) therefore read the worst
port hold path up to 0.9 ps better than sign-off. The ECO stage judges
hold at FF one corner a session (section 13.7), which reads it about 1 ps
worse than sign-off, and so does the Vt stage's hold guard: after the swaps
it saves the database and times hold at FF in a session of the fast corner
alone, against the 5 ps margin or the figure from before where that was
already under it (less 0.05 ps, the reports' resolution). A swapped cell on
the worst path to an endpoint under that floor, with its launch and
capture clock paths, or on a net of a cell of that path, goes back to its
first flavour, and the guard times again, until no endpoint is left under
the floor; the stage stops the flow if none can go back. The clock paths
count, since a swap changes the load of a register's clock pin and so the
arrival of its clock leaf, and the input budgets count from a reference
register's clock arrival. The report gives the figure of that session
before and after as "hold FF, one corner" (tile 7.86 and 7.76 ps, top
9.48 and 9.48 ps; run record 48). ``make fault-vt-hold-guard`` feeds the
guard endpoints under its floor, which it fails. With the tile's hold
margin raised to 8 ps for a trial (run 50), the guard found
beat_data[18] at 7.76 ps under its floor of 7.81 ps, because the reference
register of the ``bc_*`` budgets (u_geometry.square_x[0]) had gone from LVT to
RVT and its lighter clock pin moved its leaf's arrival, and with it the
launch of every ``bc_*`` path, 0.10 ps earlier. A first version of the guard
took the path from the session of both corners, whose path to that
endpoint did not pass that register's clock leaf; the cells that it
restored did not move the endpoint, and it stopped the flow. Taken from
the session of the fast corner alone, 15 swapped
cells on or beside that path and its clock paths went back in one round,
and the endpoint ended at 7.86 ps, its figure from before (run record 48).

From release 1.7 the top's Vt stage keeps 8 ps of setup. With the spares
in place, sign-off read the integrator's force_ready paths 2.8 ps worse
than the stage (+2.2 ps against +5.05 ps, run 76): sign-off's input budgets
count from the register of mean clock arrival, found with one corner
loaded, and the stage, with three corners loaded, found another. The ECO
and Vt stages of the top also read the constraints again once the routed
parasitics are loaded, and the scan inputs' cells keep their back-end
flavours, since the stage had read scan_in[2] into tile 0 9 ps better than
sign-off (run 75, -4.2 ps in sign-off). The tile keeps 5 ps; sign-off read
its worst path at +4.97 ps against the stage's 5.00 ps (run 74).

13.6 Slew of constant nets
--------------------------

The constraints hold the scan enable constant in both modes, so its nets
carry no slew in the flow's timing, while sign-off holds every net to the
slew limit of 320 ps. The top's scan-enable tree crosses the die: once the
layout tool's crosstalk buffering was off, sign-off of the top found 32 of
its pins over the limit at SS (run 33, worst 378.9 ps at load_slew13947/A,
behind an INVx1 that drives 22 fF over 128 um). The top names scan_en in
``limit_repair_ports``, and repair at global route frees it from case
analysis for the repair of limits alone (run 34). The tile's tree met the
limit (run 32) and the tile names none. The count of pins over a limit that
the ECO stage and the Vt stage's guard read (section 13.7) frees the same
ports while it counts, so both see these nets as sign-off does. Up to run
36 the guard read the functional timing alone and did not see them; the
layouts of runs 35 and 36 (before) and 39 and 40 (after) are the same.

13.7 ECO on the routed database
-------------------------------

Stage 6_6_eco stands between the extraction of the routed layout and the Vt
stage. It times the routed, filled layout on the parasitics that sign-off
extracts (section 13.1) and looks for setup endpoints at SS under the Vt
stage's setup floor (5 ps), hold endpoints at FF under its hold floor
(5 ps) and pins over a slew, capacitance or fanout limit, with the
constant ports freed for that count (section 13.6). Hold at FF is timed
one corner a session, by the flow's timing script in a session of its own
on the saved database and parasitics, since a session of both corners
reads port hold paths better than sign-off (section 13.5); hold repair,
which sees both corners, aims further by the most that the session of both
corners reads the endpoints under the floor better. Where there is none,
the routed files pass to the Vt stage unchanged. Otherwise it repairs them
on the routed database, in up to three rounds: the resizer repairs limits,
then setup by sizing and buffering and hold by sizing and delay buffers,
each to its floor plus 1 ps a round; the new and resized cells are
legalised with every other cell held in place; the nets whose pins or
cells changed lose their wires and are routed again by incremental global
and detailed routing; the rows are filled again and the layout is extracted
as sign-off extracts it. A guard stops the flow if setup, hold, the limits
or the router's check end worse than the stage found them (setup and hold
may stay under their floors, but not fall under zero and under their
figure from before); ``make fault-eco-guard`` feeds it the figures of a
repair that kept its level, which it passes, and of one that pushed setup
under zero and added limit and router violations, which it fails. The
report is reports/eco/eco.rpt.

The margins at global route (section 13.2) are set so that the ECO has
nothing to do, and on the present layouts it finds nothing (tile: setup
+16.02 ps, hold +7.86 ps one corner a session; top: +71.05 ps and
+9.48 ps, before the Vt stage; runs 46 and 47, whose layouts equal those
of runs 32 to 42). It also
holds the floors that the margins at global route aim at where a layout
falls short of them: the setup margin's residual at the scan input of tile
0 (section 13.2) and the hold margin, which is not derived from the
correlation.

The stage was seen to act on the same layouts with its floors raised for a
trial (ECO_SETUP_FLOOR and ECO_HOLD_FLOOR, run record 35):

.. table:: ECO stage with raised floors, one round each

   ========  ======  =========================  =========================  ========  ======  ======
   Level     Floors  Before: setup, hold (ps)   After: setup, hold (ps)    Buffers   Nets    Router
                     and endpoints under        and endpoints under        added     routed  after
   ========  ======  =========================  =========================  ========  ======  ======
   srf_tile  25, 15  +16.02 (12), +9.60 (877)   +26.42 (0), +15.86 (0)     1,755     3,938   0
   srf_top   80, 15  +71.05 (11), +10.58 (374)  +82.34 (0), +19.45 (0)     4,652     9,624   0
   ========  ======  =========================  =========================  ========  ======  ======

These two trials judged hold with both corners in one session, before the
change above. With hold judged one corner a session and the tile's hold
floor raised to 9 ps (run 45), 16 endpoints were under it at +7.86 ps; one
round aimed 1.74 ps further, added 535 hold buffers, routed 1,144 nets
again with no router violation, and ended at +10.12 ps.

The tile's trial layout, taken through the Vt stage, passed sign-off's
placement, structure, design, grid, equivalence, parasitics, electrical,
corners, slack, LVS and DRC checks (run 37: setup +5.0 ps at SS, hold
+14.8 ps at FF, no DRC violation), and the top's the same checks and the
routing check (run 38: setup +5.3 ps, hold +19.4 ps, no DRC violation).
14 Functional ECO of release 1.5
================================

14.1 Change
-----------

Release 1.6 carries this change in its RTL and bench and builds the top
from them, so the ECO's layout is release 1.5's alone. The ECO stage's
steps stay in the flow for the next change (integration notes, section 12).

Release 1.5 changes the register file alone. A write of CTRL with START set
in byte lane 0 that acts while BUSY reads 1 is refused with SLVERR, leaves
IRQ_EN as it was and starts or queues no run, and ID carries the revision 1
in bits 15:8 (interface, sections 5.2, 5.3 and 7). The tiles, the core, the
crossings and every other register are unchanged.

The change is made as an ECO on release 1.4's signed-off layouts. rtl/,
tb/, the constraints and the flow's scripts and settings stay as released,
so that make rebuilds both levels as they were. The RTL and bench changes
are patches in eco/, which make applies to a copy, and the reference model
needs none, since it holds no register behaviour. The patched RTL is
synthesized on its own for the equivalence checks, and its netlist is
never placed.

14.2 Logic of the change
------------------------

Three registers change their next state. With R, a write of CTRL with
START in lane 0 that acts while BUSY reads 1 and the fabric end is out of
reset, the next states are given in the next table.

.. table:: Changed registers

   ====================  ==========================================
   Register              Next state after the change
   ====================  ==========================================
   bresp bit 1           the released next state, or 1 under R
   IRQ_EN                its own value under R, else the released
   read data bit 8       the released next state, or 1 on a read of
                         ID with the fabric end out of reset
   ====================  ==========================================

R is built from the registers and ports that the write decode reads: the
held or presented write address (zero for CTRL), the held or presented
strobe and START bit, the address and data present with a free response
channel, and BUSY, which is the OR of the three synchronized run-state
registers. Each term is taken at its source, a register's output or a
port's input buffer, because the released netlist names no internal net of
the decode. The registers keep only their inverted output, so most terms
enter inverted.

14.3 Size of the change
-----------------------

The change needs the gates of the next table, counted from the logic
above with the kit's cells that the flow may use. These are the bounds of
the ECO's goals: 24 cells added, and 65 nets routed again, the 24 new nets
and the 41 released nets that gain a pin (18 register outputs, 20 port
buffer outputs, and the 3 nets that fed the changed D pins). No released
cell may be removed, resized or moved.

.. table:: Cells of the change

   ================================================  =====  ==============================
   Function                                          Cells  Cells used
   ================================================  =====  ==============================
   write address is CTRL, held or presented          7      2 OR4, NOR2, 2 AND4, INV, AO32
   START bit in lane 0, held or presented            3      NOR2, INV, AO32
   address and data present, response free           3      INV, 2 AO31
   BUSY with the fabric end out of reset             2      AND3, NOR2
   refusal R                                         1      AND5
   bresp bit 1                                       1      OR2
   IRQ_EN kept                                       3      2 INV, AO22
   ID read, read data bit 8                          4      2 NOR3, AND5, OR2
   Total                                             24
   ================================================  =====  ==============================

Release 1.4's layouts carried no spare cells, so a metal-only change was
not possible (releases 1.5 to 1.6.1 carry none either; release 1.7 adds them,
section 16). The ECO was therefore an all-layer change with the placement frozen: every
released cell keeps its master, place and orientation, fill is taken out of
a box of 6 x 1.2 um around each new cell's start (the mean place of the
cells it connects to) and put back after the new cells are legalized, and
only the nets above were routed again. The ECO's run gave exactly these
figures (run record 57).

14.4 Timing of the change
-------------------------

The changed registers are on aclk, whose period is twice the core clock's,
and their D paths gain at most five gates. The ECO stage times every path
through a new cell and into a changed register, and would size or buffer
the new cells alone, with every released cell and net held, where one
missed the 5 ps floors of section 13.5. On the ECO's layout those paths
had 234.2 ps of setup slack at SS and 42.6 ps of hold slack at FF, so
nothing was repaired.

15 Power at the top's workload
==============================

15.1 Measure
------------

The engine's power at the top's workload is the top's own logic and SRAMs
as sign-off's power check gives them, plus each tile at its power under that
workload. One simulation of the top bench's run ``workload`` on the top's
final netlist, with the tile's final netlist in all eight instances, gives
the activity of every pin of each tile over the bench's steady window
(1472 to 4871 ns). A timer session at TT a tile then reads the tile's
netlist, its extracted parasitics, its functional constraints and that
activity. ``make engine-power`` measures it so on any pair of layouts. On
the tile's own bench run ``random`` the same steps give 23.99 mW, against
sign-off's 23.77 mW for release 1.5 (0.9% more).

15.2 Release 1.5
----------------

Release 1.5's engine draws 229.2 mW at TT under the workload: 12.8 mW in
the top's logic, 24.2 mW in the four SRAMs (their Liberty power and the
configured 3 mW each) and 192.2 mW in the tiles, 24.0 mW each. A tile draws
the same under the top's workload as on its own bench (23.8 mW), although
only 29.4% of the workload's valid pairs are in, against 59.2% on the bench
(pair census, in the cases README, section 3): every stage loads on every
pair. The power of a tile by stage group under the workload is given in the
next table, from the same run.

.. table:: Tile power by stage group, release 1.5, mW at TT

   ==========================================  ======  ========
   Group                                       Bench   Workload
   ==========================================  ======  ========
   stages 0 to 4 and their decode              2.37    2.48
   stage 5, cutoff, leading one, fraction      0.15    0.16
   stages 6 to 19, softened term               6.23    6.70
   stages 10 to 19, correction                 3.81    3.13
   stages 19 to 22, kernel                     0.48    0.48
   stages 22 to 25, force products             2.78    2.82
   stage 26, accumulators                      1.59    1.58
   difference line (stages 3 to 21)            2.27    2.48
   argument line (stages 5 to 9)               0.16    0.15
   flags, slots, drains, configuration,        1.03    0.99
   result, reset
   clock tree (buffers, inverters, gates)      2.89    3.04
   total                                       23.77   24.02
   ==========================================  ======  ========

The groups from the cutoff on (the softened term, the correction, the
kernel, the force products, the argument line, 17 of the difference line's
19 stages and half of stage 5) hold 15.6 mW of a tile's 24.0 mW under the
workload, 65%. The top's largest parts are its SRAMs (24.2 mW), its clock
tree (4.1 mW), the reduction chains (2.9 mW) and the broadcast trunks
(2.0 mW); the register file, crossings and scheduler together draw under
1 mW.

15.3 Expected saving and bound
------------------------------

With the pair gating of section 3.3, the groups from the cutoff on load only
on pairs that are in, so their power falls with the in-fraction. The other
groups and the clock tree's trunk are unchanged, and the ring still turns
on every pair. A tile then draws::

    P = 24.02 - 15.59 * (1 - 0.294) = 13.02 mW   under the workload
    P = 23.77 - 15.58 * (1 - 0.592) = 17.42 mW   on its own bench

and the engine 12.8 + 24.2 + 8 * 13.02 = 141.2 mW, 38.4% under release
1.5. The saving that the gating predicts is larger than the 20% that the
release needs, so the bound on the engine's power is that prediction with a
margin of 5%: at most 148.2 mW at TT under the workload. The margin covers
the top's own logic laid out anew and the activity of stages 0 to 4, which
the gating leaves as they are.

No other change was taken. Stages 0 to 4 draw 2.5 mW a tile and cannot
know the cutoff before stage 5; the workload has no empty slot and no
overflow (pair census), so gating them on those earlier reasons saves
nothing there. The ring's turn, the top's broadcast, reduction and
write-back draw 1.6, 2.0, 2.9 and 0.9 mW, and the SRAMs' power is set by
their accesses, which the schedule fixes. Each of these is under 2% of the
engine after the gating.

The tile's sign-off power (its bench) stays the figure that the top's IR
analysis counts for each tile, since the tile draws less under the top's
workload.


16 Spare cells
==============

16.1 Purpose
------------

Release 1.7 carries spare cells in both levels, so that a small logic fix
after tape-out can be made in metal alone: on M1 to M5 and their vias, with
every cell, the fill and every layer from V5 up as they were. Releases 1.0
to 1.6.1 carry none (section 14.3). The spares are the flow's: the RTL and
the benches of release 1.6.1 stand unchanged, and the flow adds the spares
after global placement.

16.2 Cluster
------------

One cluster repeats over both levels. Its mix follows the gates that this
design's changes have needed: release 1.5's change used OR4, NOR2, AND4,
AND5, INV, AO32, AO31, AO22, NOR3, OR2 and AND3 (section 14.3), and a fix
in the scheduler, the readout or the tile's slot and drain control is
decode, enable and hold logic of the same kind, with now and then a new
register. The kit has no 2:1 mux, so a mux is an AO22 with an inverter for
its select. Gates that the cluster leaves out are made from it with a tie:
an AND3 is an AND4 with one input moved to the high tie, an AO31 an AO32
with B2 moved there, an AND5 an AND4 into an AND2, and a NOR3 an OR4 with
one input left on the low tie, into an inverter. A change of release 1.5's
size (24 gates, of which five of the AND4 kind and four of the AO32 kind)
takes five clusters; the register file and its pins have seven within the
reach (section 16.3). The next table gives the cluster, in RVT.

.. table:: Spare cluster

   ===========================  =======  ==============================
   Cell                         Count    Serves as
   ===========================  =======  ==============================
   INVx2                        2        inverter, mux select
   BUFx2                        1        buffer, delay on a hold path
   NAND2x1, NOR2x1              2, 2     two-input decode
   NAND3x1, NOR3x1              1, 1     three-input decode
   AND2x2, OR2x2                1, 1     enable, flag
   AND4x1, OR4x1                1, 1     address and field compare
   AO21x1, AO32x1, OA21x2       1, 1, 1  AND-OR and OR-AND
   AO22x1                       2        2:1 mux, AND-OR
   XOR2x1                       1        compare, parity
   DFFHQNx1                     2        register
   TIELOx1                      2        ties of each row's inputs
   TIEHIx1                      1        constant 1 for a fix
   Total                        24       2.697 um^2
   ===========================  =======  ==============================

The cluster is two abutting rows, 4.86 and 5.13 um long, each starting with
its low tie. It fits between the taps, which stand 25 um apart.

16.3 Where the clusters stand
-----------------------------

Every register of a level is to have a cluster within 25 um (the reach),
so that a fix wires a few um of M2 to M5 and no repeater. The clusters
stand on a plan in the level's settings, given in the next table, and are
placed at the free two-row spot nearest each planned centre.

.. table:: Cluster plan

   ==========  ========  ========  ============================================================
   Level       Region    Clusters  Centres (um)
   ==========  ========  ========  ============================================================
   srf_tile    grid      25        5 x 5 at a pitch of 18.673 from (11.497, 11.497)
   srf_tile    control   4         x 20.8 to 76.9, y 76.9: over the slots and drains
   srf_top     north     12        x 40 to 480 every 40, y 241.92 (strip middle)
   srf_top     south     12        x 40 to 480 every 40, y 15.12
   srf_top     channel   10        x 64 to 424 every 40, y 128.52 (row channel)
   srf_top     west      9         x 31.7, y 46 to 216 every 34; x 10.5, y 100, 128.5, 157
                                   (between the SRAMs)
   srf_top     east      15        x 466 and 488, y 46 to 216 every 34; x 503.5, y 100, 128.5,
                                   157
   srf_top     control   7         register file and crossings (45, 232), (38, 200), (28, 228),
                                   (46, 214) and under the register interface's pins (62,
                                   241.92) on aclk; scheduler (20, 165); readout (38, 136)
   ==========  ========  ========  ============================================================

The tile is placed densely everywhere, so a grid serves it, with four more
clusters between the grid's two north rows, where the slots and the drains
lie. At the top, cells stand in the strips, the row channel, and the west
and east regions beside and between the SRAMs; the control logic is denser
still. The register file and the crossings stand at the west end of the
north strip and in the north of the west region beside the north-west SRAM
(their registers at x 30 to 49 um and y 198 to 246 um in release 1.6.1's
layout), the scheduler and the readout along the west region's middle.

The reach follows from the plan. In the tile a point lies at most half a
grid diagonal from a centre, 18.673 / sqrt(2) = 13.2 um, the core's edge
included, since the outer centres stand half a pitch inside it. In a strip
a point lies at most sqrt(20^2 + 12.96^2) = 23.8 um from a centre; at the
strips' west ends, where the cells start at the SRAMs' edge (18.88 um),
sqrt(21.1^2 + 12.96^2) = 24.8 um. In the row channel the bound is
sqrt(20^2 + 2.7^2) = 20.2 um between its centres; its ends, beyond the
first and last centre, lie within 20.2 um of the west and east columns.
Beside the SRAMs, at half the region's width and half the pitch of 34, it
is 21.3 um in the west and 22.1 um in the east. Between the SRAMs (x 2.16
to 18.88 um in the west, y 86.16 to 170.88 um), three clusters at a pitch
of 28.5 um leave at most sqrt(8.34^2 + 14.25^2) = 16.5 um. Each is at most
25 um. These bounds are to the planned centres; a cluster stands at the
free spot nearest its centre, within 12 um. The layout's figure is
therefore measured, register by register, to the placed clusters' centres
by the floorplan and scan check (section 16.6).

Spare area is 78.22 um^2 in the tile (29 clusters, 696 cells) and 175.33
um^2 at the top (65 clusters, 1,560 cells), between 1% and 3% of each
level's standard-cell area: the area of the final layout's standard cells,
spares included, without fill, taps and end caps (section 16.5).

16.4 How a spare is made ready
------------------------------

- Inputs are tied: each row's inputs are one net driven by the row's low
  tie, so a metal change cuts an input free and joins it to its new net.
  The high tie's output is open, a constant 1 for a fix.
- Outputs are open; the clusters add no load to any net of the design.
- Placement is fixed (FIRM, FIXED in the DEF). Gates, ties and the tie nets
  are marked dont-touch, so no repair resizes, buffers or removes them. A
  dont-touch flip-flop stops the tree builder, so the spare flip-flops are
  left unmarked: fixed, with their D tied and QN open, they are on no timed
  path, and no repair reaches them. The Vt stage swaps only SLVT and LVT
  cells, and every spare is RVT.
- The spares go in after the scan chains are stitched, and they are plain
  DFFHQNx1, which the chains never take: none is on a chain.
- Clock: each spare flip-flop's clock pin joins its clock's root net from
  the start (clk in the tile; at the top clk, and aclk in the two clusters
  of the register file and crossings), so the tree gives it a leaf and a
  fix that uses it adds no clock-tree cell.
- Reset: the kit's flip-flops that the flow uses have no reset pin, and the
  design resets its registers synchronously. A spare flip-flop that a fix
  uses takes its reset as an AND2 (or an AO21) in front of D, from a spare
  beside it, of the reset of its clock's domain: in the tile the tile's
  reset register; at the top the fabric reset on aclk and the core's
  distributed reset on clk, so that no reset crosses a domain.
- Scan: a spare flip-flop that a fix uses is a register on no chain. The
  fix lists it as such, and the scan shift and four-state checks run
  again on the changed netlist.
- Order: the flow inserts the clusters in its global placement stage, once
  the chains are stitched and before legalization.

The clock pins cost clock power, which the figures of section 16.5 give.

16.5 Figures
------------

Spares count in every figure: cells, Vt mix, leakage, power and IR drop.
The area share divides the spare area by the final layout's standard-cell
area, spares included, without fill, taps and end caps. The figures of
release 1.7 with and without the spares are in run record 74.

16.6 Check
----------

The floorplan and scan check holds the spares to the plan on each level's
final layout (``make check-spares``): the count of complete clusters in each
region, each cell's master, place and fixed status, each input on its row's
low tie, each output open but the ties', each spare flip-flop's clock on its
planned clock and off every chain, the reach from every register, and the
spare area between 1% and 3% of the standard-cell area. It fails on the
top's layout with one cluster taken out (``make fault-spares``).

17 Metal-only ECO of release 1.7.1
==================================

17.1 Change
-----------

From release 1.7.1 a write of KCFG with wstrb bit 0 set whose SHIFT field
(bits 3:0) holds 14 or 15 is refused: it answers SLVERR and leaves every
field of KCFG as it was (interface, section 5). SHIFT 14 and 15 are
reserved (section 2.2). A write with wstrb bit 0 clear is unaffected, and a
configuration write while BUSY reads 1 is refused as before. ID reads
0x53520204 (revision 2).

The change is made as an ECO on release 1.7's signed-off top, in metal
alone. rtl/ and tb/ stay as released in 1.6.1, so make rebuilds release
1.7's database first. The RTL and bench changes are patches in eco/, which
make applies to a copy; the reference model holds no register behaviour and
needs none. The patched RTL is synthesized on its own for the equivalence
checks, and its netlist is never placed.

17.2 Logic of the change
------------------------

The terms of the change are taken at released registers, ports and clock
gates' enables, with these names:

- rst, the fabric reset synchronizer's output (fabric_rst_n);
- wf, the register file's write-data-held flag (w_full);
- h1 to h3, the held write data bits 1 to 3; p1 to p3, write data bits 1 to
  3 as presented;
- a0 to a7, the read address as presented;
- ENA0 to ENA3, the enables of KCFG's four lane clock gates, which the
  released logic computes as the lane's write enable OR NOT rst.

With S = wf ? (h1 AND h2 AND h3) : (p1 AND p2 AND p3), the SHIFT test on the
held or presented data, T = ENA0 AND rst AND S, a refused KCFG write that
acts, and ID = (a = 0x48), the changed next states are given in the next
table.

.. table:: Changed next states

   ============================  ===============  ======================
   Register                      Released         Release 1.7.1
   ============================  ===============  ======================
   KCFG lane k clock gates       ENAk             ENAk AND NOT T
   bresp bit 1                   D                D OR T
   read data bit 8               D                D AND NOT ID
   read data bit 9               D                D OR (ID AND rst)
   ============================  ===============  ======================

Every register takes its true next state at D (the kit's flip-flops give
only QN, so the leaves taken at registers come inverted, and the table's D
is the true next state). The read data register loads only through its
clock gate, whose enable is a read address accepted OR NOT rst, so its D
matters only in the cycle in which a read is taken, and ID needs no
handshake term. Lane 0's enable holds the held or presented address decode
and strobe bit 0, and NOT busy, so T needs no address logic of its own. A write while BUSY
reads 1 opens no lane and was already answered SLVERR. rst keeps T and the
new ID term at 0 in the fabric reset, in which every lane's gate is open
for the synchronous clear and the port data may hold anything. The clock
tree may give a lane several copies of its gate: the cut is made between
the enable's driver and all of them, and T reads ENA0 from before the cut.

17.3 Spares used
----------------

The change runs on release 1.7's signed-off top database, after the Vt
stage. After it only routing, extraction, the GDS and sign-off run: no
repair, no ECO stage and no Vt stage. The change's gates are mapped onto
the spares beside the register file, each onto the free spare of a fitting
cell nearest in sum to the pins it joins, in the order of the logic. Unused
inputs stay on their low tie. The change takes no high tie: sign-off's
frozen check counts a high tie whose output comes to drive a net as an
added cell. The stage fails where a used spare lies more than the reach of
25 um from the nearest pin of a net that it reads or from any pin that it
drives. The gates are given in the next table; the spares that serve them,
with their clusters, are in run record 74.

.. table:: Gates of the change on spares

   ==================================  =====  ==================================
   Function                            Cells  Spares used
   ==================================  =====  ==================================
   held SHIFT bits all 1 (from QN)     1      NOR3
   presented SHIFT bits all 1          1      AO32, B on the low tie
   held or presented (mux)             2      INV (select), AO22
   R and its complement                2      NAND2, INV
   KCFG's write kept                   1      AND2 or an AND-OR with the rest
                                              on the low tie
   fabric reset, true sense            1      INV
   refusal for bresp, E AND rst AND R  1      AO32, B on the low tie
   bresp bit 1                         1      OR2 or OR4
   ID address decode                   5      3 NOR2, AND4, AND2
   read data bit 8                     2      INV, AND2 kind
   read data bit 9                     1      AO21
   Total                               18
   ==================================  =====  ==================================

The change's terms follow the released netlist: E is the one net that the
four lane enables' drivers read beside the inverted fabric reset, and
strobe 0 the input that only lane 0's driver reads, so that the gate is put
in front of E's four loads and no enable net is touched. The read address
is taken after its input buffer (a port may feed only a buffer), on a copy
in the buffer's tree with no wire above M5 where there is one. The ID decode uses
NOR2s, of which a cluster has two, in place of NOR3s, of which it has one.

17.4 Routing and frozen layers
------------------------------

No cell is added, removed, resized or moved, and fill stays. The edits go
in this order: each used spare's inputs are cut from their row's low tie
and joined to their signals in one edit a pin, every used spare's output
gets its new net, and only then do the changed register pins and clock
gate enables move to the spares' outputs. Before routing, the stage checks
that each new net has one driver, that every used input is on its signal
and none on a tie, and that each tie net reaches only its tie and unused
spare inputs.

Only the nets whose pins change are routed: the change's new nets, the
released nets that gain or lose a pin, and the low tie nets of the rows
whose inputs are cut. A released net that only gains a pin keeps its
wires, and the router extends it; a net that loses a pin, and every new
net, is routed anew, and the stage fails if a net that loses a pin has a
wire above M5. The router works in a session of its own on the patched
layout, in which every other net's wires are turned into fixed special
wiring, so that it neither moves nor routes them. The changed nets' global
routes stay on M2 to M5. Where a released net that gains a pin has wires
above M5 (five of the read address's buffered nets), the router keeps the
level's layers, so that those wires stand; any other changed net that it
takes above M5 is then routed once more on M2 to M5 alone, with every
other net held. Only the changed nets' wiring is then spliced into
the patched layout, whose every other line stays as released. Every layer from V5 up, the
placement, the ports, the pins and their order, the outline and the clock
tree are held, and the ECO's sign-off configuration checks each of them
against release 1.7's layout, so that the change needs only the masks of
M1 to M5 and V1 to V4.

17.5 Timing of the change
-------------------------

The changed registers and gates are on aclk, whose period is twice the core
clock's. The change's paths are timed at SS for setup and at FF for hold,
in the functional mode and in scan shift, against the 5 ps floors of
section 13.5 (the top's Vt stage keeps 8 ps of setup, and the ECO stage
holds the change to the same 8 ps). A path that
misses hold is lengthened only with a spare buffer or by moving its tap to a
later point of the released path, never with a new delay cell.

The ECO stage judges the change's paths in a session of both corners, which
reads hold at FF up to about 1 ps better than sign-off (section 13.5). The
own check ``make check-eco-change`` (in ``make checks-eco``) times the worst
path through every pin that the change drives or moved again, one corner a
session as sign-off does, in both modes, and fails where a pin misses its
floor or has no timed path.
