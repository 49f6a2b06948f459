..
   ============================================================================
   interface.rst : ports, packets, registers and ordering of Kampar-MXU
   ============================================================================

==========================
Kampar-MXU interface
==========================

Kampar-MXU computes C += A x B on BF16 or FP8 operands into FP32 accumulators.
The host writes A and B operands and job registers through a 128-bit
valid/ready ingress and reads results through a 128-bit valid/ready egress.
Everything that can be observed at the tile's ports is defined here.
Numbers are decimal unless written as Verilog literals. ``COLUMNS`` is the
columns per partition (4 in this release), so the tile has ``4 * COLUMNS``
output columns.

A LAUNCH is refused while an error is pending or when its span check fails
(section 4.1), and a CONFIG whose value sets a reserved bit is dropped
(section 3). Every status beat carries the tile's revision, which is 1 in
release 1.5. Earlier releases lacked one or both of these rules, and
sections 9 and 10 list what changed and how a host tells the releases apart.
The derivative ``kampar_mxu_r256`` holds 256 accumulator rows per output
column instead of 128. Section 11 gives the few places where it differs.

1 Ports
=======

The tile has a single clock domain. The ports are listed below.

.. table::

   ==================  =====  ======  ==========================================
   Port                Dir    Width   Function
   ==================  =====  ======  ==========================================
   ``clk``             in     1       core clock, rising edge
   ``rst_n``           in     1       synchronous reset, active low
   ``in_valid``        in     1       ingress beat offered
   ``in_ready``        out    1       ingress beat accepted when both are high
   ``in_first``        in     1       the beat is a packet header
   ``in_data``         in     128     ingress beat
   ``out_valid``       out    1       egress beat offered
   ``out_ready``       in     1       egress beat taken when both are high
   ``out_last``        out    1       last beat of a job's results, a STATUS beat or
                                      a REFUSED beat
   ``out_data``        out    128     egress beat
   ``scan_en``         in     1       scan shift enable, 0 in functional mode
   ``scan_in``         in     20      scan chain inputs
   ``scan_out``        out    20      scan chain outputs
   ==================  =====  ======  ==========================================

A beat is transferred on a rising edge of ``clk`` at which valid and ready
are both high. ``in_ready`` may depend on nothing that the host drives in the
same cycle. ``out_valid``, ``out_last`` and ``out_data`` hold their values
while ``out_valid`` is high and ``out_ready`` is low. ``scan_en`` must be 0
in functional mode, and ``scan_in`` is then ignored. A scan shift leaves the
A banks, B banks and accumulators undefined, and the tile must be reset
before functional use.

2 Packets
=========

2.1 Header
----------

A packet is one header beat, with ``in_first`` high, followed by exactly
``n`` payload beats with ``in_first`` low. The header fields are listed
below. Bits that no field of the packet's type names are ignored.

.. table::

   ===========  ==========  ===================================================
   Bits         Field       Meaning
   ===========  ==========  ===================================================
   [3:0]        opcode      packet type (section 2.2)
   [15:8]       n           payload beats that follow the header
   [19:16]      register    CONFIG: job register index
   [16]         bank        LOAD_A, LOAD_B: bank 0 or 1
   [21:20]      partition   LOAD_B: partition 0 to 3
   [31:24]      start       LOAD_A, LOAD_B: first word address
   [63:32]      value       CONFIG: register value
   ===========  ==========  ===================================================

2.2 Packet types
----------------

The opcodes are listed below.

.. table::

   ======  ========  ======  ======================================================
   Opcode  Packet    n       Action
   ======  ========  ======  ======================================================
   1       CONFIG    0       writes one job register (section 3)
   2       LOAD_A    1-128   writes 2n words into A bank ``bank`` from ``start``
   3       LOAD_B    1-128   writes 2n words into B bank ``bank`` of ``partition``
   4       LAUNCH    0       copies the job registers into the job queue, or
                                 is refused (section 4.1)
   5       STATUS    0       enters the job queue and returns one status beat
   ======  ========  ======  ======================================================

Payload beat ``j`` of a load carries word ``start + 2j`` in bits [63:0] and
word ``start + 2j + 1`` in bits [127:64].

2.3 Operand words
-----------------

An A or B word is 64 bits. It holds four BF16 elements, element ``i`` in bits
``[16i+15:16i]``, or eight FP8 elements, element ``i`` in bits
``[8i+7:8i]``. A column multiplies element ``i`` of the A word with element
``i`` of its B word and sums the products (see the numerics section of the
specification).

For a job with M rows, Kc chunks, A base ``a_base`` and B base ``b_base``,
pass ``k`` (0 to Kc-1) of row ``r`` (0 to M-1) uses:

* A word ``a_base + k * M + r`` of the job's A bank;
* in partition ``p``, column ``c``, B word ``b_base + k * COLUMNS + c`` of
  the job's B bank of that partition;
* accumulator row ``acc_base + r`` of output column ``p * COLUMNS + c``.

The A words of a job are thus stored chunk by chunk, and the B words of a
partition chunk by chunk with the columns of one chunk together. With M = 8
and Kc = 2, for example, A word ``a_base + 1`` is row 1 of chunk 0 and word
``a_base + 8`` is row 0 of chunk 1.

3 Job registers
===============

CONFIG writes ``value`` into the register that ``register`` selects. A field
out of range drops the whole packet, leaves the register unchanged and sets
the error code given. The registers of ``kampar_mxu`` are listed below with
their reset values, and section 11.1 gives the fields and limits that differ
in the derivative.

.. table::

   =====  ==========  ===============  =======  ======================================  ============
   Index  Register    Field bits       Reset    Legal values                            Error
   =====  ==========  ===============  =======  ======================================  ============
   0      FORMAT      [1:0] A format   0        0 BF16, 1 E4M3, 2 E5M2; BF16 only       FORMAT
                      [3:2] B format   0        with BF16, FP8 with either FP8
   1      ROWS        [7:0] M          8        8 to 128                                ROWS
   2      CHUNKS      [7:0] Kc         1        1 to 255                                CHUNKS
   3      ACC_BASE    [7:0]            0        0 to 127                                ACC_BASE
   4      A_SOURCE    [0] bank         0        any
                      [15:8] base      0        any
   5      B_SOURCE    [0] bank         0        any
                      [15:8] base      0        any
   6      FLAGS       [0] clear        0        clear: the first pass adds to zero
                      [1] drain        0        drain: the last pass sends its results
   =====  ==========  ===============  =======  ======================================  ============

Bits [31:16] of a CONFIG value are reserved in every job register. A
CONFIG whose index is from 0 to 6 and whose fields are legal, but whose
value sets any of bits [31:16], is dropped like a CONFIG with an illegal
field: the register keeps its value, error RESERVED (13) is set, and the
decoder goes on with the next header. The index and field checks come
first, so an index from 7 to 15 sets REGISTER and a field out of range sets
its own code, whatever bits [31:16] hold. Bits of [15:0] that no field names
are ignored.

Every reset value is legal, and a dropped CONFIG keeps the value in force,
so M and Kc are always within their limits. A LAUNCH copies the registers as
they stand. A dropped CONFIG leaves its code held, so the LAUNCH after it is
refused (section 4.1). A STATUS between the CONFIG and the LAUNCH clears the
code, and the LAUNCH after it then runs with the previous value of that
register.

An index from 7 to 15 sets error REGISTER. A LAUNCH checks the limits that
span fields, in this order, and the first that fails refuses the LAUNCH
(section 4.1):

.. table::

   ===================================  ==========
   Limit                                Error
   ===================================  ==========
   acc_base + M <= 128                  ACC_SPAN
   a_base + M * Kc <= 256               A_SPAN
   b_base + Kc * COLUMNS <= 256         B_SPAN
   ===================================  ==========

A load checks ``start + 2n <= 256`` and sets LOAD_SPAN otherwise. A failing
load writes nothing.

4 Errors and status
===================

The error code is sticky. It holds the code of the first error since reset or
since the last STATUS was decoded. The codes are listed below with the limits
of ``kampar_mxu``, and section 11.1 gives those of the derivative. Code 12 is not
an error code: it appears only in the beat of a refused LAUNCH and is never
held.

.. table::

   ====  ==========  ====================================================================
   Code  Name        Cause
   ====  ==========  ====================================================================
   0     NONE        no error
   1     OPCODE      header with an opcode other than 1 to 5
   2     LENGTH      n outside the packet's range, a header before n payload beats have
                     arrived, or a payload beat after the packet is complete
   3     REGISTER    CONFIG to an index from 7 to 15
   4     FORMAT      FORMAT value with a format of 3, or BF16 mixed with FP8
   5     ROWS        ROWS value outside 8 to 128
   6     CHUNKS      CHUNKS value of 0
   7     ACC_BASE    ACC_BASE value above 127
   8     ACC_SPAN    LAUNCH with acc_base + M > 128
   9     A_SPAN      LAUNCH with a_base + M * Kc > 256
   10    B_SPAN      LAUNCH with b_base + Kc * COLUMNS > 256
   11    LOAD_SPAN   load with start + 2n > 256
   12    REFUSED     beat of a LAUNCH refused while an error was pending or failing its
                     span check (section 4.1); never held
   13    RESERVED    CONFIG to an index from 0 to 6 with legal fields whose value sets
                     a bit of [31:16] (section 3)
   ====  ==========  ====================================================================

After a header with error OPCODE or LENGTH (n out of range), a failing load,
or a payload beat that arrives after its packet is complete, the decoder
discards every beat up to the next header. Discarded beats set no further
error. When a header arrives before its predecessor's n payload beats, error
LENGTH is set, the words already written stay written, and the new header is
decoded as usual. When that header is a STATUS, the LENGTH error is recorded
first, so the STATUS reports it.

A CONFIG or STATUS whose n is not 0 is dropped: it records LENGTH if no
error is held, writes no register, clears no code, enters nothing into the
queue and returns no beat. Such a STATUS is still taken only when the queue
has a free entry.

A STATUS packet enters the job queue like a LAUNCH, and the decoder copies
the error code into it and clears the code in the same cycle. The status beat
leaves the egress after the results of every job launched before it and
before those of every job launched after it. The status beat is listed below.

.. table::

   ========  ====================================================
   Bits      Content
   ========  ====================================================
   [3:0]     error code copied when the STATUS was decoded, or 12
             (REFUSED) in the beat of a refused LAUNCH
   [7:4]     accumulator rows per column in units of 128, less one:
             0 in ``kampar_mxu``, 1 in ``kampar_mxu_r256`` (section 11)
   [11:8]    ``COLUMNS``
   [15:12]   revision of the tile, 1 in release 1.5 (section 10)
   others    0
   ========  ====================================================

``out_last`` is high on every status beat.

4.1 Refused LAUNCH
------------------

The *pending code* of a LAUNCH header is the error code held when it is
decoded or, if none is held and the header arrives before its predecessor
load's n payload beats, LENGTH, which that header records (section 4). A
LAUNCH whose n is 0 is refused when its pending code is not NONE or when one
of its span limits fails (section 3). A refused LAUNCH:

* enters the job queue like a STATUS, with the same wait for a free entry,
  and the job registers stay as they are;
* returns one beat in the format of the status beat, with code 12 (REFUSED)
  in bits [3:0], the rows field in bits [7:4], ``COLUMNS`` in bits [11:8],
  the revision in bits [15:12]
  and ``out_last`` high, in queue
  order: after the results and beats of every LAUNCH and STATUS before it
  and before those of every one after it, where the job's results would
  have left;
* sets or clears no error code, apart from the codes that every LAUNCH
  header records: LENGTH when it cuts a load short, or its span code when no
  error is held.

A LAUNCH whose n is not 0 is a malformed header: it records LENGTH if no
error is held, enters nothing into the queue and returns no beat, and the
decoder discards beats up to the next header. Like every LAUNCH header it is
taken only when the queue has a free entry and not in the cycle after a
CONFIG that wrote a register. A REFUSED beat is paced like a status beat (section 8), and a beat
that a reset finds still queued does not leave (section 7). A STATUS is not
affected by a refusal, and jobs queued before the error run.

The protection ends at the next STATUS, which clears the code: a host that
must not run a stale job either waits for that STATUS beat with code NONE
before it launches, or sends its STATUS after the LAUNCH and reads the
REFUSED beat or the results first.

5 Results
=========

A job with the drain flag sends the rounded results of its last pass to the
egress, as well as writing them to the accumulators. Results leave in job
order and row order, rows 0 to M-1. Row ``r`` occupies ``COLUMNS`` beats.
Beat ``j`` of a row carries output columns ``4j`` to ``4j+3``, column
``4j+i`` in bits ``[32i+31:32i]`` as an FP32 value. ``out_last`` is high on
the last beat of row M-1 and low on every other result beat. A job without
the drain flag sends nothing.

6 Ordering and shared resources
===============================

The order in which packets enter is the order of their effect. The cases in
which two requests meet on one address or resource are listed below with
their outcome.

.. table::

   ==============================================  ================================================================
   Case                                            Outcome
   ==============================================  ================================================================
   LAUNCH after a load into the job's bank         the job reads the loaded words
   load into a bank that a running or queued       ``in_ready`` stays low until no running or queued job uses
   job uses (A bank, or B bank of any              that bank; the words are then written and a later job reads them
   partition with the same bank number)
   LAUNCH or STATUS with the queue full            ``in_ready`` stays low until an entry leaves the queue
   (one running and one waiting entry)
   LAUNCH with an error code held or a failing     refused, its REFUSED beat leaves in queue order (section 4.1)
   span check
   CONFIG while jobs run or wait                   takes effect for the next LAUNCH only
   two jobs on overlapping accumulator rows        the later job's rows wait until the earlier job's writes of those
                                                   rows are complete, so the later job sees the earlier results
   STATUS between jobs                             its beat leaves after every result of earlier jobs and before any
                                                   result of later jobs
   two loads to one word                           the later load's word stays
   two jobs on one A or B word                     both read it; neither writes it
   ==============================================  ================================================================

A job that is queued behind a running job starts its first row in the cycle
after the running job's last row, unless its accumulator rows overlap or a
drain pass waits for egress space. A job that enters the queue after the
last pass of the running job has started, or while the tile is idle, waits
until 8 cycles after its B words were requested, because its first pass must
find them in the columns. An entry leaves the queue when its last row, or
its status beat, issues, and a LAUNCH or STATUS waiting for a free entry
enters on that edge. Issue never reorders jobs.

7 Reset
=======

``rst_n`` is sampled on each rising edge of ``clk``. One cycle low is a full
reset. From the first edge at which ``rst_n`` is sampled low, ``in_ready``
and ``out_valid`` are low. When ``rst_n`` is first sampled high again at
edge k, both stay low up to edge k+2, and ``in_ready`` is high after edge
k+2, so the first beat can be accepted at edge k+3. Reset does the
following:

* returns the decoder, issue stage, loaders and egress to idle;
* empties the job queue, the ingress buffer, the egress FIFO and every
  pipeline, so that no beat of a job that was running leaves after reset,
  and no status or REFUSED beat of a queued entry either;
* sets every job register to its reset value and the error code to NONE;
* leaves the A banks, B banks and accumulators unchanged; their contents are
  undefined after power-up. The words of a load that the reset cuts short
  and the accumulator rows of a job in progress are undefined after reset.

After reset the decoder discards beats up to the next header, without
setting an error. A header offered in the first cycle in which ``in_ready``
is high is accepted.

8 Throughput
============

The tile issues one row per cycle, so it performs ``16 * COLUMNS`` BF16 or
``32 * COLUMNS`` FP8 multiply-adds per cycle while rows issue back to back.
A load beat takes two cycles to write, so a load takes one payload beat every
two cycles. The ingress buffer holds two beats, so ``in_ready`` can be high
in consecutive cycles while the buffer fills, and a load of n beats offered
without a gap behind an empty buffer holds the ingress for 2n cycles from
its header to the next header. A LAUNCH header right behind a CONFIG header
that wrote a register waits one cycle in the tile, so that the LAUNCH's span
checks (section 3) see the value that the CONFIG wrote. A beat offered
during that wait enters the ingress buffer, and ``in_ready`` is then low
for the next cycle. With no beat offered during the wait, ``in_ready``
stays high.

A drained row gives ``COLUMNS`` beats, and the egress writes one beat a
cycle. Any two drained rows therefore issue at least ``COLUMNS`` cycles apart,
whether they belong to one pass or to two jobs, and a STATUS or a refused
LAUNCH issues at least ``COLUMNS`` cycles after a drained row. A drain pass
issues one row every ``COLUMNS`` cycles, so the egress is kept busy when
``out_ready`` is high.

9 Changes from release 1.0
==========================

Release 1.0 (commit 5ca4402) had no refused LAUNCH and no code 12. The
refusal of section 4.1 came in release 1.1 (commit 39d344f) as ECO 1, and
the RTL keeps it. The outcomes that changed are listed below. Everything
else at the ports is as in release 1.0.

.. table::

   ==============================================  ==============================  ==============================
   Case                                            Release 1.0                     Release 1.1 and later
   ==============================================  ==============================  ==============================
   LAUNCH with an error code held                  queued, the job runs            refused, one REFUSED beat
   LAUNCH whose header cuts a load short           LENGTH recorded, queued         LENGTH recorded, refused
   LAUNCH failing its own span check               span code recorded if first,    refused, span code recorded
                                                   dropped without a beat          if first
   LAUNCH after a STATUS that cleared the code     queued                          queued
   STATUS, and jobs queued before the error        as in section 4                 unchanged
   ==============================================  ==============================  ==============================

In release 1.0 a host that must not run a job on a stale value sent a STATUS
after its CONFIG packets and launched only on code NONE.

10 Revisions
============

10.1 Revision field
-------------------

Bits [15:12] of every status beat and every REFUSED beat hold the tile's
revision, which names the function seen at the ports. The values of each
release are listed below.

.. table::

   ===========  ==============================  =============  ================================
   Release      Tile                            Bits [15:12]   CONFIG with a bit of [31:16] set
   ===========  ==============================  =============  ================================
   1.0 to 1.3   as released                     0              written, bits ignored
   1.4          base                            0              written, bits ignored
   1.4          base with ECO 2 in metal        1              dropped, RESERVED
   1.5          as released                     1              dropped, RESERVED
   1.6          base, and ``kampar_mxu_r256``   1              dropped, RESERVED
   ===========  ==============================  =============  ================================

A host reads the revision from the first status beat after reset, for
example by sending a STATUS before its first CONFIG. With revision 1, a
CONFIG whose value holds a field that this tile lacks is dropped and shows
as code 13, and a LAUNCH is refused until a STATUS reads the code. With
revision 0, bits [31:16] are ignored and such a CONFIG is written, so the
host must keep those bits at 0 and must not take code NONE as a sign that
the tile uses the whole value. Release 1.4 with ECO 2 and release 1.5 behave alike at
every port, and a host need not tell them apart. A later metal ECO on the
release 1.5 tile would step the field to 2.

10.2 Changes from revision 0
----------------------------

Revision 1 is revision 0 with ECO 2, the reserved bits of section 3. It was
made in release 1.4 in the metal and via layers of the revision 0 tile, and
release 1.5 builds it from its RTL. The outcomes that differ are listed
below. Everything else at the ports is the same in both revisions.

.. table::

   ==================================================  ===========================  ==============================
   Case                                                Revision 0                   Revision 1
   ==================================================  ===========================  ==============================
   status and REFUSED beats, bits [15:12]              0                            1
   CONFIG, index 0 to 6, legal fields, a bit of        register written, bits       dropped, RESERVED set if no
   [31:16] set                                         [31:16] ignored              error is held
   CONFIG, index 0 to 6, an illegal field, a bit of    dropped, field code set if   dropped, field code set if
   [31:16] set                                         no error is held             no error is held
   CONFIG, index 7 to 15, a bit of [31:16] set         dropped, REGISTER            dropped, REGISTER
   LAUNCH after a CONFIG dropped for RESERVED          not applicable               refused, one REFUSED beat
   ==================================================  ===========================  ==============================

11 Derivative with 256 accumulator rows
=======================================

``kampar_mxu_r256`` is the tile with 256 accumulator rows per output column
instead of 128. Its ports, packets, formats, numerics, ordering, reset and
throughput are those of ``kampar_mxu`` (sections 1 to 8), and its revision
is 1. A host can keep two output tiles of 128 rows resident and alternate
jobs between them, or run one job over up to 256 rows.

11.1 Registers and limits
-------------------------

The fields, limits, codes and status bits that differ from sections 3 and 4
are listed below.

.. table::

   ==========================  ============================  ============================
   Item                        ``kampar_mxu``                ``kampar_mxu_r256``
   ==========================  ============================  ============================
   ROWS field                  [7:0] M, 8 to 128             [8:0] M, 8 to 256
   ACC_BASE field              [7:0], 0 to 127               [7:0], 0 to 255
   accumulator span            acc_base + M <= 128           acc_base + M <= 256
   error ROWS (5)              M outside 8 to 128            M outside 8 to 256
   error ACC_BASE (7)          value above 127               never set
   status bits [7:4]           0                             1
   ==========================  ============================  ============================

Bit 8 of a ROWS value is a field bit in the derivative and is ignored in
the base like every other bit of [15:0] that no field names. A ROWS value of
0x110 (272) therefore sets error ROWS in the derivative, and in the base it
writes M = 16. A value of 0x100 writes M = 256 in the derivative and sets
ROWS in the base, where it reads as 0.

The A and B spans of section 3 are unchanged, so a job of more than 128 rows
runs within ``a_base + M * Kc <= 256``: one k-chunk at M = 256, or two at
M = 128. Further chunks are added by further LAUNCHes of the same rows
without the clear flag.

11.2 Telling the products apart
-------------------------------

Bits [7:4] of every status and REFUSED beat give the accumulator rows per
column as ``128 * (field + 1)``: 128 when the field is 0 and 256 when it is
1. Earlier releases hold 0 there. A host reads the field from the first
status beat after reset, with the revision (section 10.1). The revision
counts changes of function within one product, so both products start at
revision 1, and the rows field tells the products apart.

11.3 Rows, overlap and drains
-----------------------------

Rows 0 to 127 behave exactly as in the base tile. A job may cross from row
127 to row 128 within one pass, and two jobs whose rows overlap anywhere in
0 to 255 are ordered as in section 6: the later job's rows wait until the
earlier job's writes of those rows are complete. Rows that differ only in
bit 7 are different rows. A job on rows 0 to 127 and a job on rows 128 to
255 never wait for each other's writes, though the later one still waits
behind a drain and for its B words, as in section 6.

A drain stays the last pass of its job. A drain pass issues one row every
``COLUMNS`` cycles, and the next job's first row follows the drained job's
last row, so draining and accumulation never overlap and the rate of a
sequence with drains is that of the base tile. A drained job of 256 rows
sends ``256 * COLUMNS`` result beats in row order, with ``out_last`` on the
last beat of row 255.

11.4 Throughput
---------------

The peak is that of section 8. The derivative's sustained figure is
measured on pairs of jobs with M = 128 and Kc = 2, one job of each pair on
rows 0 to 127 and the other on rows 128 to 255, sharing one A bank and one
B bank, with every load of a pair entering before its first LAUNCH. These
jobs take the same row-cycles as the base's pairs with M = 64 and Kc = 4.

