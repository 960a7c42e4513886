==============================================================================
interface.rst    Short-range force engine ports and registers
==============================================================================

1 Interfaces
============

The engine has four interfaces. It asks particle memory for cells and takes
the answers on its west edge, sends force records to the integrator on its
east edge, and is programmed over AXI4-Lite on its north edge. Scan ports sit
on its south edge. The particle and force interfaces run on ``clk``, the
register interface on ``aclk``, and the two clocks are asynchronous.

Every stream uses a valid/ready handshake. A beat is transferred in a cycle
in which valid and ready are both high at the rising clock edge. A source that
has raised valid holds valid and its data unchanged until the beat is taken,
except while the source is in reset (section 8). Ready may rise and fall at
any time.

The number formats, the work order and the internal rules are given in the
specification. The tile's own ports are given in section 9.

2 Top ports
===========

The ports of ``srf_top`` are listed in the next table.

.. table:: srf_top ports

   ================  =====  ===  =====  ===============================================
   Port              Width  Dir  Edge   Clock and use
   ================  =====  ===  =====  ===============================================
   clk               1      in   west   core clock
   rst_n             1      in   west   core reset, asynchronous, active low
   creq_valid        1      out  west   clk, cell request valid
   creq_ready        1      in   west   clk, cell request ready
   creq_data         64     out  west   clk, cell request (section 3.1)
   part_valid        1      in   west   clk, particle beat valid
   part_ready        1      out  west   clk, particle beat ready
   part_data         128    in   west   clk, header or particle (section 3.2)
   part_last         1      in   west   clk, last beat of an answer
   force_valid       1      out  east   clk, force beat valid
   force_ready       1      in   east   clk, force beat ready
   force_data        128    out  east   clk, force record beat (section 4.1)
   force_last        1      out  east   clk, second beat of a record
   aclk              1      in   north  fabric clock
   aresetn           1      in   north  fabric reset, asynchronous, active low
   s_axi_awvalid     1      in   north  aclk
   s_axi_awready     1      out  north  aclk
   s_axi_awaddr      8      in   north  aclk, byte address
   s_axi_wvalid      1      in   north  aclk
   s_axi_wready      1      out  north  aclk
   s_axi_wdata       32     in   north  aclk
   s_axi_wstrb       4      in   north  aclk, byte lanes
   s_axi_bvalid      1      out  north  aclk
   s_axi_bready      1      in   north  aclk
   s_axi_bresp       2      out  north  aclk, OKAY (0) or SLVERR (2)
   s_axi_arvalid     1      in   north  aclk
   s_axi_arready     1      out  north  aclk
   s_axi_araddr      8      in   north  aclk, byte address
   s_axi_rvalid      1      out  north  aclk
   s_axi_rready      1      in   north  aclk
   s_axi_rdata       32     out  north  aclk
   s_axi_rresp       2      out  north  aclk, OKAY (0) or SLVERR (2)
   irq               1      out  north  aclk, DONE and IRQ_EN, a level
   scan_en           1      in   south  both, scan shift enable
   scan_in           4      in   south  chain 0 aclk, 1 clk (top), 2 clk (tiles 0 to 3),
                                        3 clk (tiles 4 to 7)
   scan_out          4      out  south  as scan_in
   ================  =====  ===  =====  ===============================================

scan_en must be low in functional operation. The scan chains are stitched
after placement, so in the RTL every scan output is low.

3 Cell requests and answers
===========================

3.1 Request
-----------

A cell request asks particle memory for up to ``count`` particles of one cell,
from particle ``first`` on. Its fields are given in the next table.

.. table:: creq_data

   ======  =====================================================
   Bits    Field
   ======  =====================================================
   9:0     cell x, 0 to NX - 1
   19:10   cell y, 0 to NY - 1
   29:20   cell z, 0 to NZ - 1
   45:30   first particle
   61:46   count, 0 to 65535 (0 is a probe)
   63:62   zero
   ======  =====================================================

The engine issues three kinds of request. A probe has first 0 and count 0. A
group request names the i-cell itself with first ``32 * g`` and count 32
(GROUP at SLOTS = 4). A list request names one cell of the neighbourhood with
the first particle and the number of entries that the list takes from it (1 to
256).

3.2 Answer
----------

Particle memory answers every request once. The answer is a header beat with
the cell's total count N in bits 15:0 (other bits zero), followed by
``min(count, max(0, N - first))`` particle beats, particles first to
``first + count - 1`` in the cell's order. part_last is set on the final beat
of the answer, which is the header itself when no particle follows.

A particle beat carries x in bits 31:0, y in 63:32, z in 95:64 and the
particle's index in 127:96, each coordinate an unsigned 32-bit periodic
number. During a run every cell must keep its count and the order of its
particles, because the engine plans each cell from the probes and fetches it
in parts.

3.3 Handshake and order
-----------------------

The engine keeps at most one request outstanding. It raises ``creq_valid``
for the next request only after the last beat of the previous answer has been
taken, so answers never overlap and arrive in request order. A request is
outstanding from the cycle after particle memory takes it (creq_valid and
creq_ready both high) until its last beat is taken. part_ready comes from a
register. It rises in the cycle after the request is taken, falls in the cycle
after the beat with part_last is taken, and is low while no request is
outstanding. During a group answer it is high only while the engine's load
queue has room for two more beats. A beat presented while no request is
outstanding waits.

Particle memory may present the answer at any time after it has taken the
request, and may leave gaps between beats. It must not make its answer wait
for progress on the force stream.

3.4 Protocol errors
-------------------

An answer to a group or list request whose header count differs from the
probe, an answer with more particle beats than planned and an answer whose
part_last comes before the planned number of beats each set PROTO_ERR for the
run. The engine takes such an answer up to its part_last and drops the beats
beyond the planned number, so the run still ends. Its force records are then
not valid. A probe's answer is never an error by its count. The error changes
no later request, and every request of the plan is still issued in order.

4 Force stream
==============

4.1 Record format
-----------------

A force record is two beats, laid out as in the next table. force_last is set
on the second beat.

.. table:: Force record

   ====  =====================================================================
   Beat  Bits
   ====  =====================================================================
   0     index 31:0, kind 39:32 (1 i force, 2 reaction), Fx 79:40, Fy 119:80,
         127:120 zero
   1     Fz 39:0, 127:40 zero
   ====  =====================================================================

Each component is a 40-bit two's complement number in the force units of the
specification, section 2.8.

4.2 Handshake
-------------

The two beats of a record follow each other on the stream with no beat of
another record between them. The integrator may hold force_ready low at any
time, also between the two beats of a record. It must not make force_ready
wait for progress on the particle interface.

force_valid, force_last and force_data come straight from a port register,
and force_ready reaches only that register and a skid register behind it.
While force_ready stays high the stream carries one beat a cycle whenever a
record is ready. When force_ready falls, a beat that the engine took from its
queue in that cycle waits in the skid register, so no beat is lost and the
order is kept.

4.3 Order and count of records
------------------------------

The integrator adds records by index modulo 2^40, so the order of records is
free, and a particle may receive several records in a run. Each walked i-cell
with N_i > 0 particles and a neighbourhood of T particles gives N_i i-force
records and ``(T - N_i) * R`` reaction records, where R is 1 when T <= 256 and
the cell's number of groups ``ceil(N_i / 32)`` otherwise. RECORDS counts the
records of the run.

5 Register interface
====================

5.1 AXI4-Lite slave
-------------------

The registers are 32 bits wide at byte addresses 0x00 to 0x48 in the aclk
domain. The slave handles one write and one read at a time, and the two
channels are independent.

A write takes its address and its data in either order or together. It acts
at the end of the first cycle in which both have been taken, and its response
is valid from the next cycle. awready and wready are low while a response is
waiting for bready, so the next write starts only after it. Otherwise each is
high while its channel holds no address or data of the current write. Byte
lanes follow wstrb, and a write with no strobe changes nothing.

A read takes the registers as they stand in the cycle in which its address is
taken, and its data is valid from the next cycle. arready is low while read
data is waiting for rready, and high while no read data waits.

The slave answers OKAY or SLVERR, never EXOKAY or DECERR.

5.2 Register map
----------------

The registers are listed in the next table. Bits not named read 0 and ignore
writes.

.. table:: Register map

   ======  =========  ======  ==========================================================
   Offset  Name       Access  Fields
   ======  =========  ======  ==========================================================
   0x00    CTRL       RW      0 START (write 1 to start, reads 0), 1 IRQ_EN
   0x04    STATUS     RO/W1C  0 BUSY (RO), 1 DONE (W1C), 2 PROTO_ERR (W1C)
   0x08    MESH       RW      NX-1 9:0, NY-1 19:10, NZ-1 29:20 (each 2 to 1023)
   0x0C    ISTART     RW      first i-cell x 9:0, y 19:10, z 29:20
   0x10    ICOUNT     RW      i-cells to walk 29:0
   0x14    KCFG       RW      SHIFT 3:0 (0 to 13, 14 and 15 refused), USHIFT 13:8,
                              PEXP 21:16, FSCALE 31:24 (signed)
   0x18    RC2_LO     RW      RC2 31:0
   0x1C    RC2_HI     RW      RC2 39:32 in 7:0
   0x20    EPS2_LO    RW      EPS2 31:0
   0x24    EPS2_HI    RW      EPS2 39:32 in 7:0
   0x28    COEF0      RW      23:0 signed, 31:24 ignored and read 0
   0x2C    COEF1      RW      23:0 signed, 31:24 ignored and read 0
   0x30    COEF2      RW      23:0 signed, 31:24 ignored and read 0
   0x34    COEF3      RW      23:0 signed, 31:24 ignored and read 0
   0x38    COEF4      RW      23:0 signed, 31:24 ignored and read 0
   0x3C    COEF5      RW      23:0 signed, 31:24 ignored and read 0
   0x40    CYCLES     RO      clk cycles of the last run
   0x44    RECORDS    RO      force records of the last run
   0x48    ID         RO      0x5352 in 31:16, revision 15:8, SLOTS 7:0 (reads 0x53520204)
   ======  =========  ======  ==========================================================

Every register resets to 0 except ID. The configuration registers (0x08 to
0x3C) are captured by the core when a run starts, so a run uses the values
written before its START. ISTART must lie inside the mesh. ICOUNT of 0 gives
a run with no records. SHIFT follows the smallest of the three axis counts
(specification, section 2.2). Its values 14 and 15 are reserved, and a write
that sets either is refused (section 5.3).

5.3 Responses
-------------

The response to each kind of access is given in the next table.

.. table:: Responses

   ==============================================================  ========  =========================
   Access                                                          Response  Effect
   ==============================================================  ========  =========================
   read of a register in the map                                   OKAY      its value
   read of an address outside the map or not word-aligned          SLVERR    data 0
   write of CTRL with START set while BUSY reads 1                 SLVERR    none
   any other write of CTRL, or a write of STATUS                   OKAY      as the fields say
   write of KCFG with wstrb bit 0 set and SHIFT 14 or 15           SLVERR    none
   any other write of a configuration register while BUSY reads 0  OKAY      written by byte lane
   write of a configuration register while BUSY reads 1            SLVERR    none
   write of CYCLES, RECORDS or ID                                  OKAY      none
   write of an address outside the map or not word-aligned         SLVERR    none
   ==============================================================  ========  =========================

CTRL acts only with wstrb bit 0 set. A write of CTRL with START set while BUSY
reads 1 is refused: it answers SLVERR, starts no run, queues none and leaves
IRQ_EN as it was. A write of CTRL with START clear writes IRQ_EN whatever
BUSY reads. STATUS acts only with wstrb bit 0 set, and writing 1 to DONE or
PROTO_ERR clears it.

BUSY is taken in the cycle in which the write acts, as for a configuration
write. A read of STATUS whose address is taken in that same cycle returns
the BUSY that the write saw. The cases at the edges of a run are given in
the next table.

.. table:: START at the edges of BUSY

   ==========================================================  ========  =======================================
   The write of START acts                                     Response  Effect
   ==========================================================  ========  =======================================
   in the cycle after an accepted START, when BUSY rises       (none)    cannot happen, the first write's
                                                                         response is still waiting
   two cycles after an accepted START, the earliest write      SLVERR    none, the first run goes on
   in the cycle in which DONE is set                           SLVERR    none
   in the first cycle after DONE is set                        SLVERR    none
   after BUSY has fallen                                       OKAY      a run starts
   while rst_n is in effect and BUSY still reads 1             SLVERR    none
   while rst_n is in effect and BUSY reads 0                   (waits)   acts when the core reset ends, OKAY,
                                                                         and a run starts
   ==========================================================  ========  =======================================

DONE is set at the end of its cycle, as a write acts, so a read whose address
is taken in the cycle in which DONE is set still returns DONE 0. At the
functional clocks (specification, section 8.1), BUSY still reads 1 in the two
aclk cycles after DONE is set, and reads 0 from the third or the fourth,
depending on the phase of the clocks, since the run state returns through the
crossing (specification, section 7.5). At the functional clocks, after rst_n
asserts during a run, BUSY reads 0 from the fourth or fifth aclk cycle on,
counting the aclk cycle in which rst_n falls as the first. At other clock
periods, scan shift included, both counts change with the ratio of the
periods, since each is set by an event in the clk domain that returns to aclk
through the crossing. At any periods, BUSY falls at the end of a run only
after DONE is set.

A write of KCFG with wstrb bit 0 set whose SHIFT field (bits 3:0) holds 14 or
15 is refused. It answers SLVERR and leaves every field of KCFG as it was,
whatever the other strobe bits, so software learns of the reserved value at
the write. A write of KCFG with wstrb bit 0 clear writes its other lanes
whatever bits 3:0 hold. A configuration write while BUSY reads 1 is refused
with any SHIFT.

Release 1.4 (ID 0x53520004) answered a write of START while BUSY with OKAY,
started nothing and still wrote IRQ_EN. Software that must run on both
releases reads ID and, on release 1.4, reads BUSY before it writes START.

Releases 1.6.1 and 1.7 (ID 0x53520104) write SHIFT 14 or 15 like any other
value and answer OKAY, and the tiles then narrow by that shift (specification,
section 2.2). From release 1.7.1 (ID 0x53520204) the same write is refused as
given above. Software that must run
on releases 1.6.1, 1.7 and 1.7.1 writes SHIFT from 0 to 13 only, as the
narrowing rule gives for every mesh, so that the three releases behave alike.
Where it cannot rule out a reserved value, it reads ID. On revision 1 it
checks SHIFT before it writes KCFG, because the write is not refused. On
revision 2 an SLVERR answer to a write of KCFG while BUSY reads 0 means that
SHIFT was reserved and KCFG still holds its earlier value.

6 Run control
=============

A run is programmed and started as follows.

1. Software writes the configuration registers while BUSY reads 0.
2. It writes CTRL with START set, and with IRQ_EN as wanted.
3. BUSY reads 1 from the cycle after the START write acts until the run has
   ended and DONE has been set.
4. When the run ends, CYCLES and RECORDS take the run's values. One aclk
   cycle later DONE is set, and PROTO_ERR is set if the run had a protocol
   error. PROTO_ERR otherwise keeps its value until it is cleared. irq rises
   one aclk cycle after DONE if IRQ_EN is set.
5. Software reads CYCLES and RECORDS and writes 1 to DONE (and PROTO_ERR) to
   clear them. irq falls one aclk cycle after DONE or IRQ_EN is cleared.

irq is DONE and IRQ_EN registered, so it follows each of them one aclk cycle
later, also when IRQ_EN is written while DONE is set.

CYCLES counts the clk cycles in which the core's run state is busy. That state
is set at the end of the cycle in which the run starts and cleared at the end
of the cycle in which it ends, so the count includes the cycle of the end (the
DONE cycle) and not the cycle of the start. At the ports, CYCLES is 5 for
ICOUNT 0. Otherwise it is the number of clk edges after the first clk edge
that follows the START write's action, up to and including the edge that takes
the run's last beat, plus four when that beat is a particle beat. It is one
fewer when the START synchronizer resolves a cycle late. RECORDS counts the
records that left on the force stream. Both hold until the next run ends or
either reset. A core reset alone clears them, together with DONE and
PROTO_ERR, and keeps the configuration registers and IRQ_EN.

When BUSY reads 0, DONE has been set for every run that ended without a
reset, so a poll of STATUS may read BUSY and DONE together.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the next table. Where the order is free, every order gives the same
result.

.. table:: Outcomes of requests that meet

   ==============================================  =============================================================
   Requests                                        Outcome
   ==============================================  =============================================================
   AXI read and write of one register              the read returns the old value if its address is taken in or
                                                   before the cycle in which the write acts, else the new value
   AXI read and write of different registers       independent, order free
   AXI write address and write data                taken in either order, the write acts when both are present
   configuration write while BUSY                  SLVERR, the register is unchanged, the run is unaffected
   START while BUSY                                refused (SLVERR), IRQ_EN unchanged, the run in progress is
                                                   unaffected, no second run is queued (section 5.3)
   START written while rst_n is in effect          the write waits (no response) until the core reset ends,
                                                   then acts and starts a run with the kept configuration
   START pending when rst_n asserts                dropped, no run starts
   START accepted just before aresetn asserts      a run starts if the core end has already seen the request,
                                                   else the START is dropped
   W1C of DONE in the cycle of a DONE event        DONE stays set, and likewise for PROTO_ERR
   a run that ends while aresetn is in effect      no DONE, CYCLES and RECORDS not captured, BUSY falls
   a run that ends at or before the second clk     no DONE
   edge after aresetn rises
   a run that ends at the third clk edge after     DONE may or may not be raised, and a run that ends later
   aresetn rises                                   raises it
   drain and load in one broadcast cycle           the drain goes first, they use different registers, order free
   last j beat of a group and the drains before    the j beat waits SLOTS + 1 cycles after the last drain
   two updates of one reaction entry               both are added, order free, the second reads after the first
                                                   is written (specification, section 6.7)
   pass or read-modify-write and readout on one    the pass and the read-modify-write go first, the readout
   bank                                            reads in a later free cycle, order of records free
   drain result and readout record at the output   the readout read is held back a cycle, both records are
   queue in one cycle                              kept, order free
   drain record and reaction record                both reach the force stream, order free
   particle stream stalled                         passes stop when no list is ready, no beat is lost, the run
                                                   resumes when part_valid returns
   force stream stalled                            records wait in the output queue (eight places) and the port and
                                                   skid registers, then drains and readouts wait, then passes, no
                                                   record is lost
   both streams stalled                            the engine holds every output stable and loses nothing, and
                                                   resumes whichever stream is released first
   reset in mid-transfer                           section 8
   ==============================================  =============================================================

8 Resets at the ports
=====================

8.1 Behaviour during and after reset
------------------------------------

The effect of each reset on the engine's state is given in the specification,
section 7.2, and the minimum length of each reset in section 7.3. Both clocks
must run during a reset. No port accepts a transfer while the logic behind it
is in reset, as the next table gives for each port. A count of N cycles ends
at the Nth rising edge of the port's clock after the reset falls.

.. table:: Ports during reset

   ==========================  =======  ===========================================  ===========================================
   Ports                       Reset    During reset                                 After reset
   ==========================  =======  ===========================================  ===========================================
   ``creq_*``                  rst_n    creq_valid low within four clk cycles        low until a run issues its first request
   ``part_*``                  rst_n    part_ready low within four clk cycles        low until a request is outstanding
   ``force_*``                 rst_n    force_valid and force_last low within four   low until a record is ready
                                        clk cycles
   ``s_axi_*`` ready outputs   aresetn  low within three aclk cycles                 high within three aclk cycles after
                                                                                     aresetn rises
   ``s_axi_*`` valid outputs   aresetn  low within four aclk cycles                  low until a transfer is answered
   ``irq``                     either   low within four aclk cycles                  low until DONE is set with IRQ_EN
   ``scan_*``                  none     unaffected                                   unaffected
   ==========================  =======  ===========================================  ===========================================

rst_n alone leaves the register interface working, except that a write of
START waits as section 7 gives. aresetn alone leaves the particle and force
ports working, and a run in progress continues.

The AXI4 protocol expects BVALID and RVALID low while ARESETn is low. Here
they fall within four aclk cycles of aresetn falling, because the reset is
synchronized first, so the master must ignore them while it is in reset
itself.

8.2 Reset in mid-transfer
-------------------------

A transfer that is cut by a reset is not completed later. Particle memory and
the integrator see rst_n, and the outcome of a core reset at each point of a
transfer is given in the next table.

.. table:: Core reset in mid-transfer

   ===============================================  ====================================================
   Point of the transfer                            Outcome
   ===============================================  ====================================================
   request valid, not yet taken                     withdrawn, particle memory takes no request in reset
   request taken, answer not begun or partly sent   particle memory abandons the answer
   particle beat valid, not yet taken               not taken, particle memory withdraws it
   record not begun                                 lost with the aborted run
   record with only its first beat taken            the integrator discards that beat
   record with both beats taken                     kept by the integrator
   ===============================================  ====================================================

Particle memory and the integrator must have abandoned their transfers within
the minimum reset length, so that no beat from before the reset is taken as
the answer to a request after it.

A fabric reset cuts any AXI transfer in progress. A write that has not acted
does not act, and a response or read data that has not been taken is
dropped. The master reissues the access after the reset.

8.3 First access after a reset
------------------------------

An AXI access presented in the first aclk cycle after aresetn rises waits
until the ready outputs rise, and then completes normally. A START written in
the first cycle after rst_n rises waits until the core reset has ended in the
aclk domain, and then starts a run. Particle memory and the integrator may
present beats from the first clk cycle after rst_n rises, and the engine takes
them when it is ready for them.

9 Tile ports
============

9.1 Ports
---------

All signal pins of ``srf_tile`` lie on its north edge. Inputs are registered
at the pin, and outputs come straight from registers. The ports are listed in
the next table.

.. table:: srf_tile ports

   ==============  =====  ===  ==================================================
   Port            Width  Dir  Use
   ==============  =====  ===  ==================================================
   clk             1      in   core clock
   rst_n           1      in   synchronous reset, active low
   bc_kind         3      in   beat kind (next table)
   bc_sel          1      in   the beat is addressed to this tile (ILOAD, IDRAIN)
   bc_slot         4      in   slot number (ILOAD, IDRAIN), word (CONFIG)
   bc_first        1      in   JPART, first beat of a group
   bc_last         1      in   JPART, last beat of a group
   bc_noreact      1      in   JPART, its reaction is suppressed
   bc_data         128    in   particle (specification, section 2.1) or
                               configuration word
   res_kind        2      out  result kind (table below)
   res_data        120    out  Fx 39:0, Fy 79:40, Fz 119:80
   scan_en         1      in   scan shift enable
   scan_in         1      in   scan chain input
   scan_out        1      out  scan chain output
   ==============  =====  ===  ==================================================

9.2 Beats and results
---------------------

The broadcast beat kinds are given in the next table.

.. table:: Broadcast kinds

   =====  =========  =================================================================
   Code   Kind       Action
   =====  =========  =================================================================
   0      IDLE       nothing
   1      JPART      j particle, held for SLOTS cycles, paired with slots 0 to SLOTS - 1
   2      ILOAD      with bc_sel, write bits 95:0 into shadow slot bc_slot and mark it
                     occupied, ignored when bc_slot is SLOTS or more
   3      IDRAIN     with bc_sel, send the drain register of slot bc_slot to ``res_*``,
                     ignored (no result) when bc_slot is SLOTS or more
   4      CONFIG     configuration word bc_slot (0 to 2), taken by every tile, words 3
                     to 15 ignored
   =====  =========  =================================================================

The result kinds are given in the next table.

.. table:: Result kinds

   =====  ========  ===========================================
   Code   Kind      Data
   =====  ========  ===========================================
   0      NONE      zero
   1      REACT     reaction sum of one j beat over all slots
   2      IFORCE    drained i force of one slot
   =====  ========  ===========================================

The configuration words are laid out as in the next table.

.. table:: Configuration words

   ====  ==================================================================================
   Word  Bits
   ====  ==================================================================================
   0     RC2 39:0, EPS2 79:40, SHIFT 83:80, USHIFT 89:84, PEXP 95:90, FSCALE 103:96
   1     COEF0 23:0, COEF1 47:24, COEF2 71:48, COEF3 95:72, COEF4 119:96
   2     COEF5 23:0
   ====  ==================================================================================

9.3 Timing rules
----------------

The tile's results follow its beats by a fixed latency, and its beats must
keep the rules below. The top's scheduler keeps every one of them.

* A JPART beat entering in cycle T gives its REACT result on ``res_*`` in
  cycle ``T + TILE_LATENCY`` exactly (32 cycles), whatever its slots hold, or
  NONE if bc_noreact is set. An IDRAIN beat with bc_sel gives IFORCE after
  the same latency. Every other cycle gives NONE with zero data.
* JPART beats are at least SLOTS cycles apart. Other kinds may fill the cycles
  between them. A JPART that enters less than SLOTS cycles after the previous
  one restarts the slot sequence at slot 0, so the previous beat's remaining
  slots are not paired, it gives no REACT result, and the group's i sums are
  no longer valid.
* The first JPART of a group (bc_first) makes the shadow slots the active
  slots and leaves the shadow slots empty. Its pairs start new i sums. A slot
  not loaded for the group is empty, and its pairs contribute zero.
* The pairs of the last JPART of a group (bc_last) end the group's sums, which
  then move to the drain registers. A JPART may carry both flags.
* An IDRAIN may enter no earlier than the cycle after its group's last JPART.
  The next group's last JPART must enter at least SLOTS + 1 cycles after the
  previous group's last IDRAIN (specification, section 6.4).
* ILOAD writes only shadow slots, so loads may enter at any time, also during
  passes of the active group. A load and a drain never touch the same
  register.
* CONFIG beats enter only after the pipeline has been idle for
  ``TILE_LATENCY`` cycles, so that no pair in flight meets a new
  configuration. The top sends them only at the start of a run.

9.4 Reset
---------

rst_n at the tile's pin passes one register inside the tile before it resets
the slots, the pipeline and the result register. Only the beat kind register
takes rst_n at the pin. With rst_n low at the pin from cycle 1, the tile takes
no beat presented in cycle 1 or later while rst_n stays low, and still gives
the results that are due in cycles 1 and 2. From cycle 3 res_kind is NONE and
res_data zero until the first result of a beat taken after the reset.

The reset empties the shadow and active slots and discards every pair and
result in flight, so from cycle 3 no result of a beat taken before the reset
leaves the tile. The configuration words are kept through the reset, because
their registers have no reset. The top sends them again at the start of every
run.

The tile takes a beat in the first cycle after rst_n rises at its pin.
