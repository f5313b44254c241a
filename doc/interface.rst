TORUN-NTT interface
===================

TORUN-NTT computes the Groth16 quotient H of one proof over the BN254 scalar field. A host
loads the transform tables and the evaluations A, B and C of a job over a 256-bit AXI4-Stream
input, and the block returns H, evaluated on a coset of the domain, as a packet on a 256-bit
AXI4-Stream output. Malformed or refused packets are answered with a one-word status packet on
the same output. A 512-bit point stream of the chip fabric crosses the block on its own clock and
has no function in it beyond two register stages.

Everything here is seen at the ports. The block has no register map, so the state that decides
an outcome is described in terms of the packets that set and clear it. The reference model
gives the outbound words (H and status) of any inbound sequence word for word, and the test
vectors are written from it. The cycle timing of the ports and the effect of a reset on the
words in flight are given here only and are checked by the testbench.

Ports
-----

The module is ``torun_ntt``, with its ports in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.5 GHz (1.35 GHz up to release 1.2)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - Stream in, word
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Stream in, word valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Stream in, last word of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Stream in, block ready
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - Stream out, word
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Stream out, word valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Stream out, last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Stream out, sink ready
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 1.0 GHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``point_in_data``
     - in
     - 512
     - ``fab_clk``
     - Through-bus point from the west
   * - ``point_in_valid``
     - in
     - 1
     - ``fab_clk``
     - Through-bus point valid
   * - ``point_out_data``
     - out
     - 512
     - ``fab_clk``
     - Through-bus point to the east
   * - ``point_out_valid``
     - out
     - 1
     - ``fab_clk``
     - Through-bus point valid
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in function mode
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode, 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs, unused in the RTL because the chains are stitched in the layout
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, tied to 0 in the RTL. In the layout each carries the last flop of
       its chain, so its value in function mode is not defined

No output depends combinationally on an input. Every output is driven from a register or is
constant, and the
three handshake outputs (``s_axis_tready``, ``m_axis_tvalid``, ``point_out_valid``) are that
register ANDed with the inverted synchronized reset of their domain.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Function mode
     - Shift mode
     - Registers
   * - ``clk``
     - 667 ps (741 ps up to release 1.2)
     - 4 ns
     - Everything but the through-bus
   * - ``fab_clk``
     - 1000 ps
     - 4 ns
     - The two through-bus stages

The two clocks are asynchronous, and no signal crosses between them in function mode. In
function mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode both are 1 and one test
clock drives both clock ports. While ``test_mode`` is 1 both synchronized resets are held
released, so the scan chains see no reset. Shift mode has no function at the streams. A shift
leaves every register at an arbitrary value, so both resets must be applied before function
mode.

Clock gating is the one rule of this note that the ports do not show. Every register group
with an enable takes its clock through a gate that opens only in the cycles in which the group
loads, and in every cycle of its domain's reset. The sum and difference registers of the
butterfly unit take one clock in a slot of 256/D cycles, in the cycle after the slot's add. A
proof on the pass scheduler holds the add stage to this rule, because the testbench cannot
(TORUN-NTT implementation plan, section DFT and clock gating).

Field elements
--------------

Elements are in the BN254 scalar field, whose modulus r is the group order given in
*Precompiled contracts for optimal ate pairing check on the elliptic curve alt_bn128*, section
Specification, Definition of the groups. Every element on the streams and in the tables is in
Montgomery form with R = 2^256, fully reduced, so a value x is carried as the word x R mod r.
Bit i of a word has weight 2^i. Because r < 2^254, bits 255 and 254 of an element are always 0,
and the block uses these two bits to tell headers from data.

The block does not check that a data word is below r. A word in the range r to 2^254 - 1 is
taken as it is, and the results of a job that contains one are not specified.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constant
     - Value (hexadecimal)
   * - r
     - ``30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001``
   * - R mod r (Montgomery form of 1)
     - ``0e0a77c19a07df2f666ea36f7879462e36fc76959f60cd29ac96341c4ffffffb``
   * - R^2 mod r
     - ``0216d0b17f4e44a58c49833d53bb808553fe3ab1e35c59e31bb8e645ae216da7``
   * - Generator g
     - 5
   * - Root of unity w = g^((r-1)/1024)
     - ``06fd19c17017a420ebbebc2bb08771e339ba79c0a8d2d7ab11f995e1bc2e5912``

The generator 5 is a quadratic non-residue mod r, so 5^((r-1)/2) = -1. Then w^512 = -1 and w has
order exactly 1,024. If the coset gH met the domain H, g would lie in H and satisfy g^1024 = 1.
Since 2^28 divides r - 1, that would give g^((r-1)/2) = 1, which is false. So the coset never meets
the domain, and g^n - 1 is invertible for every domain size. The reference model checks these
facts when it is loaded.

For a domain of n = 2^LOG_N points, w_n = w^(1024/n) generates the domain, and the job computes
on the coset points x_i = g w_n^i.

Packets
-------

Both streams carry packets of 256-bit words, with ``tlast`` on the last word of each packet. A
packet starts with a header word, and only header words have bit 255 set.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Use
   * - 255
     - Header mark
     - Always 1
   * - 254:24
     - Reserved
     - Always 0
   * - 23:16
     - TAG
     - JOB and H headers and REFUSED status words only, the job's tag (see Job tag). 0 in every
       other header. Reserved before release 1.2
   * - 15:12
     - CAUSE TYPE
     - Status packets only, TYPE of the packet that caused the status. 0 on the stream in
   * - 11:8
     - CODE
     - Status packets only, status code. 0 on the stream in
   * - 7:4
     - LOG_N
     - log2 of the domain size where the type has one, else 0
   * - 3:0
     - TYPE
     - Packet type

.. list-table:: Inbound packets
   :header-rows: 1
   :widths: 8 16 12 20 44

   * - TYPE
     - Name
     - LOG_N
     - Words after the header
     - Contents
   * - 1
     - JOB
     - 6 to 10
     - exactly 1
     - Z = 1/(g^n - 1), the inverse of the vanishing polynomial on the coset
   * - 2
     - DATA_A
     - 0
     - 0 to 1,024
     - Word k is A(w_n^k), k in natural order
   * - 3
     - DATA_B
     - 0
     - 0 to 1,024
     - Word k is B(w_n^k)
   * - 4
     - DATA_C
     - 0
     - 0 to 1,024
     - Word k is C(w_n^k)
   * - 5
     - TWIDDLE_FWD
     - 0
     - exactly 512
     - Word i is w^i
   * - 6
     - TWIDDLE_INV
     - 0
     - exactly 512
     - Word i is w^-i
   * - 7
     - COSET
     - 6 to 10
     - exactly n
     - Word j is g^j/n

.. list-table:: Outbound packets
   :header-rows: 1
   :widths: 8 12 12 20 48

   * - TYPE
     - Name
     - LOG_N
     - Words after the header
     - Contents
   * - 8
     - H
     - of the job
     - exactly n
     - Word i is H(x_i), i in natural order. TAG is the job's, CODE and CAUSE TYPE are 0
   * - 9
     - STATUS
     - see below
     - none
     - The header alone, with ``tlast``, carrying CODE and CAUSE TYPE

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 18 74

   * - CODE
     - Name
     - Meaning
   * - 1
     - BAD_HEADER
     - Unknown TYPE, a reserved bit set (on the stream in, bits 254:24 and 15:8 of every
       header and bits 23:16 of every header but JOB), or LOG_N out of range for the TYPE
   * - 2
     - BAD_LENGTH
     - A packet shorter or longer than its type allows
   * - 3
     - BAD_WORD
     - A word after the header with bit 255 or bit 254 set
   * - 4
     - NO_JOB
     - A data packet arrived with no job armed
   * - 5
     - REFUSED
     - The start checks of a job failed. CAUSE TYPE is JOB, and TAG is the refused job's

The LOG_N field of a status word repeats the LOG_N field of the header of the packet that caused
it, as received, so a BAD_HEADER status shows an out-of-range value. A REFUSED status carries the
LOG_N and the TAG of the job. Table words and Z are Montgomery-form elements like the data, and
the block takes their values as loaded, so a host that loads other values gets the job defined
below on those values. The reference model prints Z for every domain size (``--constants``).

.. list-table:: Z for each domain size (Montgomery form)
   :header-rows: 1
   :widths: 10 90

   * - LOG_N
     - Z
   * - 6
     - ``2eb65226fc1302e4e9b9b8817c3b4dbd8d263e9bfaa802cb1c18ecfaaf0682f3``
   * - 7
     - ``2ed3fc1fadbaa91057f58422822e3541b71e1b9f9411cb6e95c2a0de50dcdac2``
   * - 8
     - ``0318d6ca07e3033967e28b81a26702b932976f55f6a43fe2d591e8e65fe5804d``
   * - 9
     - ``081a730fb8beed610410cc5a851bc2952b1d78b5736bf45fc5a64088060280c5``
   * - 10
     - ``1765efd0ae6a6aa90ecca38ef2d1278dd6a9fdce16cc011a33296e249666f8ad``

Job tag
~~~~~~~

From release 1.2 on, the host can match each H packet and each refusal to the job that it sent.
Until then bits 23:16 are reserved in every header, inbound and outbound. Release 1.2 carries the
tag as a metal-only change on release 1.1's layout; from release 2.0 on it is part of the RTL,
with the same behaviour at the ports.

- Bits 23:16 of a JOB header carry TAG, which may take any value. The block does not interpret it.
- TAG is taken with LOG_N at a good JOB header and stays with the armed job (Job state).
- The H header of the job carries its TAG in bits 23:16.
- A REFUSED status carries the refused job's TAG in bits 23:16. This holds also when the next JOB
  header, with another tag, is taken while the REFUSED word waits in the output register.
- Every other status has 0 in bits 23:16, a status caused by a JOB packet included.
- In every other inbound header bits 23:16 stay reserved, and a set bit there gives BAD_HEADER.

Stream handshake
----------------

Both streams follow the AXI4-Stream handshake (AMBA 4 AXI4-Stream Protocol Specification,
Handshake process) with ``tdata``, ``tvalid``, ``tlast`` and ``tready`` only. Every word carries
all 32 bytes. A word is transferred at a rising edge of ``clk`` where ``tvalid`` and ``tready``
are both high. Idle cycles between the words of a packet are allowed in both directions.

On the stream out the block holds ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast``
stable from the cycle it raises ``m_axis_tvalid`` until the word is taken. The only exception is
a core reset, which drops ``m_axis_tvalid`` without a transfer (see Core reset).

H words pass through a four-word buffer and then a one-word output register that drives the
port. A status word goes straight into the output register, and only when the register and the
buffer are empty and no H packet is open, so a status never lands inside an H packet.

``s_axis_tready`` is registered. For a word taken at edge t it is low in these cases:

- after a word with ``tlast``, from just after t to just after t + 1, while the end of the
  packet is parsed,
- after a word that raises a status, from just after t + 1 until just after the edge at which
  the status word enters the output register. With the stream out idle that is edge t + 2.
  Otherwise the status waits until the word ahead of it has been taken, and enters at the edge
  after the one that takes it,
- after the word that completes the data of a job (see Normal operation), from just after t
  until just after u + 1, where u is the edge that takes the last word of its H packet. For a
  refused job it is low until just after the edge at which the REFUSED word enters the output
  register, which with the stream out idle is edge t + 3, since the start checks take a cycle,
- while the core is in reset (see Core reset).

A packet therefore streams in at one word a cycle, with one idle cycle after it when it raises
no status, two when its ``tlast`` word raises one, and three when it completes a refused job.
Back-pressure on the stream out does not slow the stream in while no status is raised. One
status can wait in the output register while the stream in goes on, and a second status closes
the stream in until the first has been taken.

Normal operation
----------------

A job runs in four steps:

1. The host loads the two twiddle tables and the coset table for the job's n. The tables stay
   valid across jobs until they are reloaded or the core is reset, so they are sent once for a
   run of jobs of one size.
2. The host sends a JOB packet with the job's LOG_N and Z. This arms the job.
3. The host sends DATA_A, DATA_B and DATA_C of n words each, in any order.
4. When the last word of the packet that completes the set is accepted, the start checks run and
   the job starts. The H packet follows on the stream out.

A job starts only when A, B and C have each been loaded by a good packet since its JOB header.
The start checks then require all of these:

- the recorded lengths of A, B and C are each n,
- the coset table is valid and was loaded for the job's LOG_N,
- both twiddle tables are valid.

When they pass, the job is consumed. It is no longer armed, and the loaded flags and lengths of
A, B and C are cleared, so each job needs its own JOB packet and three fresh data packets. When
they fail, the block sends REFUSED, disarms the job and clears the loaded flags and lengths. A
refused job never computes.

The H packet carries exactly the values of these passes, for the tables and Z as loaded. The
product a ⊗ b is a b 2^-256 mod r, and + and - are mod r. X is the bank being transformed, and
T_fwd, T_inv and K are the loaded tables.

.. code-block:: text

   inverse transform of A, B and C, decimation in frequency, no 1/n
     for h = n/2, n/4, ..., 1
       for each block start s (a multiple of 2h) and j < h
         u = X[s+j], v = X[s+j+h]
         X[s+j]   = u + v
         X[s+j+h] = (u - v) ⊗ T_inv[j * 512/h]

   coset scaling of A, B and C (address a holds coefficient bitrev(a))
     X[a] = X[a] ⊗ K[bitrev_LOG_N(a)]

   forward transform of A, B and C, decimation in time
     for h = 1, 2, ..., n/2
       for each block start s and j < h
         u = X[s+j], t = X[s+j+h] ⊗ T_fwd[j * 512/h]
         X[s+j]   = u + t
         X[s+j+h] = u - t

   pointwise
     H[i] = ((A[i] ⊗ B[i]) - C[i]) ⊗ Z

With the tables and Z of this note, H[i] is the Montgomery form of
(A(x_i) B(x_i) - C(x_i)) / (x_i^n - 1), where A, B and C are the polynomials of degree below n
through the loaded evaluations. Because every result is fully reduced, the words are unique, and
the order of the hardware's operations inside a pass does not show at the ports.

Parser rules
------------

The stream in is read as a sequence of packets. After a reset the parser expects a header. A word
with bit 255 clear is then discarded without a status, so the remainder of a packet cut by a reset
can never be read as a header. A word with bit 255 set is a header and opens a packet.

Every header clears the state that its TYPE field names (the Cleared by column of the Job state
table) at once, before it is checked, and even when it turns out malformed. A header with an
unknown TYPE clears nothing. Clearing can only lead to a refusal later, never to a computation on
stale contents, which is why a malformed header is not exempt. A target becomes valid again only
when a whole packet for it has been accepted without error.

Inside a packet every word is a data word, including one with bit 255 set. Word k after the
header, counting from 0, is written to entry k of its bank or table. The words ahead of a failing
word stay written, and so does the ``tlast`` word of a table packet that ends early, so a failed
load leaves its bank or table partly overwritten and not valid.

At most one status is sent for an inbound packet. When a packet fails, the parser discards the rest
of it up to and including its ``tlast`` word, without looking at those words, and then expects a
header. Nothing is discarded when the failing word itself has ``tlast``. At each data word the bit
255 and 254 check comes before the length check. A header is checked before its length, so a
malformed header with ``tlast`` gives BAD_HEADER.

.. list-table:: Error outcomes
   :header-rows: 1
   :widths: 34 14 14 38

   * - Event
     - Status
     - Reported at
     - Effect
   * - Header with TYPE outside 1 to 7, a reserved bit set, or LOG_N out of range
     - BAD_HEADER
     - header
     - State named by the TYPE field cleared (Job state). Rest of the packet discarded
   * - JOB header with ``tlast``
     - BAD_LENGTH
     - header
     - No job armed
   * - JOB second word without ``tlast``
     - BAD_LENGTH
     - second word
     - No job armed. Rest discarded
   * - TWIDDLE or COSET header with ``tlast``
     - BAD_LENGTH
     - header
     - Table invalid
   * - TWIDDLE or COSET packet ending early
     - BAD_LENGTH
     - ``tlast`` word
     - Table invalid
   * - TWIDDLE word 513, or COSET word n + 1
     - BAD_LENGTH
     - that word
     - Table invalid. Rest discarded
   * - DATA word 1,025
     - BAD_LENGTH
     - that word
     - Bank not loaded. Rest discarded
   * - Word after a header with bit 255 or 254 set
     - BAD_WORD
     - that word
     - Bank or table not loaded, or no job armed for JOB. Rest discarded
   * - Good DATA header with no job armed
     - NO_JOB
     - header
     - Rest discarded
   * - Start checks fail
     - REFUSED
     - last word of the data packet that completed the set
     - Job disarmed, loaded flags and lengths of A, B and C cleared

A DATA packet of any length up to 1,024 words is good, and its length is recorded. A DATA header
with ``tlast`` is a good packet of length 0. Lengths other than n are caught by the start checks,
not by the parser.

Job state
---------

.. list-table::
   :header-rows: 1
   :widths: 24 24 36 16

   * - State
     - Set by
     - Cleared by
     - After core reset
   * - Job armed, with LOG_N, TAG and Z
     - good JOB packet
     - any header of TYPE JOB, job start, refusal
     - not armed
   * - Loaded flag and length of A, B, C (each)
     - good DATA packet for that bank
     - any header of that bank's TYPE, any header of TYPE JOB, job start, refusal
     - cleared
   * - Forward twiddles valid
     - good TWIDDLE_FWD packet
     - any header of TYPE TWIDDLE_FWD
     - invalid
   * - Inverse twiddles valid
     - good TWIDDLE_INV packet
     - any header of TYPE TWIDDLE_INV
     - invalid
   * - Coset valid, with its LOG_N
     - good COSET packet
     - any header of TYPE COSET
     - invalid
   * - Bank and table contents
     - each data word as it arrives, and the job's passes
     - never
     - kept, but not valid

After a job, bank A holds H and banks B and C hold their transformed values. None of them can be
used again without a fresh load, because the loaded flags are cleared at the start.

Events that meet
----------------

The stream in is a single sequence of words, so inbound requests never meet each other. The cases
below cover every pair that can meet on a bank, a table or a port.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Events
     - Outcome
   * - Table load while a job is armed
     - Allowed, and the job stays armed. The start checks see the tables as they are when the
       checks run, so a coset table reloaded for another LOG_N leads to a refusal
   * - Any packet while a job computes or unloads, a table load included
     - It waits with ``s_axis_tready`` low and is served after the last H word has been taken,
       in arrival order. No bank or table is written from the stream while a job reads it
   * - Data packet for a bank already loaded since the JOB header
     - The new packet overwrites the bank from entry 0 and its length replaces the old one. If it
       fails, the bank is not loaded. If it completes the set, the start checks run
   * - JOB packet while a job is armed
     - The old job is disarmed at the new header and its data loads are cleared. The new job is
       armed if its packet is good
   * - Header-like word inside a packet
     - A data word, so BAD_WORD
   * - Header-like word in the discarded rest of a failed packet
     - Discarded with the rest, with no status and no effect
   * - Status and H on the stream out
     - They never interleave. Outbound packets leave in the order of the inbound words that
       caused them, so a status still waiting in the output register when a job starts leaves
       ahead of the H packet
   * - JOB header while a REFUSED word waits in the output register
     - The header is taken, since one waiting status does not close the stream in. The REFUSED
       word leaves with the refused job's TAG, and the H packet of the new job, if it starts,
       follows it with the new TAG
   * - Statuses under back-pressure on the stream out
     - One status waits in the output register while the stream in goes on. A second one closes
       the stream in until the first has been taken. No status is lost or reordered
   * - Back-pressure on the stream out while the stream in loads
     - The loads go on at one word a cycle, because only statuses are sent then
   * - Back-pressure on the stream out during H
     - The unload pauses with the stream out, and the passes are not affected. The stream in
       stays closed until the last H word has been taken
   * - Core reset and a transfer on either stream
     - The transfers at E1 and E2 complete, and none after them (Core reset)
   * - Fabric reset and a point in flight
     - A point captured before F1 leaves, and one captured from F1 on is lost (Fabric reset)
   * - Core reset and fabric reset
     - Independent. Each has the effect of the reset alone, in either order, at once or
       overlapping, and neither changes the other domain's outputs

Resets
------

Each reset is asserted and released through a two-flop synchronizer in its own domain. Its clock
must run while the reset pin is low, because every register behind it takes a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - Pin
     - Minimum low time
     - Asserted inside
     - Released inside
   * - ``rst_n``
     - 4 ``clk`` cycles
     - after the second rising edge of ``clk`` at which ``rst_n`` is low
     - after the second rising edge of ``clk`` at which ``rst_n`` is high
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - after the second rising edge of ``fab_clk`` at which ``fab_rst_n`` is low
     - after the second rising edge of ``fab_clk`` at which ``fab_rst_n`` is high

The minimum low time counts rising edges of the domain's clock that see the pin low. With four
such edges the synchronized reset is seen by every register of the domain on at least four edges,
two while the pin is low and two after it rises. A single one of them clears every control
register, because the clock gates open while reset is asserted, and the other three are margin.
A shorter pulse can be missed by the synchronizer and is not allowed.

Only control registers are reset (states, valid bits, counters, flags). Data registers and the
SRAM contents keep their values.

Core reset
~~~~~~~~~~

Let E1 be the first rising edge of ``clk`` at which the synchronizer takes ``rst_n`` low, and
E1' the first at which it takes ``rst_n`` high again. When the pin changes clear of an edge,
these are the first edges that see the new level. When it changes inside the setup and hold
window of an edge, the synchronizer can take the change at that edge or at the next one, so a
host must allow for either.

Transfers on either stream still complete at E1 and E2. An outbound word taken then is
delivered, and an inbound word taken then is lost in the reset, without a status. From just
after E2, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and at E3 every control register of
the core is reset. ``s_axis_tready`` rises just after E2', so a word presented from E1' on is
taken at E3'. ``m_axis_tvalid`` stays low until the block has a word to send.

A core reset ends whatever the core was doing:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Phase at the reset
     - Outcome
   * - Idle, tables loaded
     - The tables become invalid and must be reloaded
   * - Inside an inbound packet
     - The rest of the packet is dropped. The parser expects a header, so the remaining words,
       which have bit 255 clear, are discarded without a status. The bank or table being loaded
       is not loaded
   * - Job armed, data loading
     - The job is disarmed and the loaded flags and lengths are cleared
   * - Job computing
     - The job ends and no H is sent
   * - H unloading
     - The H packet stops without ``tlast``. Words already taken stay taken, and the output
       buffer is emptied
   * - Status waiting to leave
     - The status is dropped
   * - Any phase
     - The through-bus runs on unaffected

A sink detects a cut H packet because the next word it receives is a header (bit 255 set) before
the ``tlast`` it expected. A source that was inside a packet when the reset came can either finish
that packet, whose remaining words are discarded, or start again with a header. In both cases the
interrupted load must be sent again, together with the tables.

Fabric reset
~~~~~~~~~~~~

A fabric reset clears the two valid stages of the through-bus, and the core runs on. F1 and F1'
are the edges of ``fab_clk`` at which the synchronizer takes ``fab_rst_n`` low and high, as for
the core. Points captured before F1 leave normally, two cycles later. ``point_out_valid`` is low
from just after F2 and stays low until the first point sent after the reset leaves. Points
captured from F1 up to F2' are lost, and the first point kept is the one at F3'.

The point stream has no ready, and the neighbour cannot tell at which of two edges the
synchronizer takes a change that comes close to an edge. It must therefore hold
``point_in_valid`` low at every edge from the first one at which ``fab_rst_n`` is low up to and
including the third one after it rises. A point may be sent from the fourth edge after the rise.

Through-bus
-----------

A point captured at rising edge k of ``fab_clk`` (``point_in_valid`` high) is driven on
``point_out_data`` with ``point_out_valid`` high from just after edge k + 1, so the east neighbour
captures it at edge k + 2. The latency is exactly two cycles at every rate of points, and one
point can be sent every cycle. ``point_out_data`` is not specified while ``point_out_valid`` is
low. The core does not see the points.

Pin order
---------

Both streams sit on the north edge, facing the DMA neighbour, which uses the same order so that
every wire runs straight. From west to east the pins come in this order:

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 12 40 48

   * - Position
     - Pin
     - Rule
   * - 0 to 255
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``
     - bit i at position i
   * - 256 to 258
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - stream in controls after its data
   * - 259 to 260
     - ``rst_n``, ``clk``
     - between the streams
   * - 261 to 263
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - stream out controls ahead of its data
   * - 264 to 519
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[255]``
     - bit i at position 264 + i

The through-bus enters on the west edge and leaves on the east edge, in two halves. Bits 0 to
255 run from north to south beside the north macro row, with the valid pin north of them, and
bits 256 to 511 run from north to south beside the south macro row. Bit i of
``point_out_data`` sits at the height of bit i of ``point_in_data``. ``fab_clk`` and
``fab_rst_n`` are on the west edge between the two halves. The scan and test pins are on the
south edge, in an order that the floorplan sets.

Throughput
----------

A 64-point job completes in at most 1,472 x 256/D + 6,000 cycles of ``clk``, which is 29,552 at
D = 16 and 53,104 at D = 8. The count runs from the edge that takes the JOB header to the edge
that takes the last H word, with the tables already loaded, the JOB, DATA_A, DATA_B and DATA_C
packets sent back to back with ``s_axis_tvalid`` high in every cycle, and ``m_axis_tready`` held
high. The 1,472 is the job's count of Montgomery products, 3 n log2 n + 5n at n = 64.

Reference model and vectors
---------------------------

The reference model (``model/torun_model.py``, Python 3.11, standard library only) holds the
Montgomery arithmetic, the table generation, the passes above, the packet encoding and the parser
rules of this note. Its self-test (``python3 model/torun_model.py --self-test``) checks the
digit-serial product at D = 16 and D = 8 against a plain modular product, checks the tables and Z,
and compares whole jobs against H computed without any butterfly. At n = 64 and 128 it solves for
the polynomials through the evaluations and evaluates them on the coset. At n = 256 and 1,024 it
forms the coefficients from the interpolation sums instead. For a satisfied witness (C = AB on the
domain) it also checks that H has degree at most n - 2 and that H(x)(x^n - 1) = A(x)B(x) - C(x).
With ``--stream FILE`` the model runs an inbound vector file and writes the expected outbound
stream (``--output FILE``), so a testbench can get expected results for streams of its own.

``tests/cases/make_cases.py`` writes each case as an inbound stream ``NAME.in.hex`` and the
expected outbound stream ``NAME.out.hex``. The generator builds the expected outcome of each case
separately from the parser model, computes every H packet both ways, and fails when any two
differ. It writes every case, or only
the cases named on its command line. Both files are read with
``$readmemh`` into an array of 260-bit entries. The first line is a ``//`` comment naming the
generator, and each further line holds one word:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 259
     - End marker. The last line is ``8`` followed by 64 zeros and is not a word
   * - 258
     - 0
   * - 257
     - Inbound only. A core reset is applied before this word is presented. The testbench first
       waits until every expected outbound word up to this point has been received. It then
       either holds ``s_axis_tvalid`` low, resets the core for the minimum length and goes on
       with this word, or presents this word and resets the core while the source goes on with
       the rest of the packet (run ``reset_packet``)
   * - 256
     - ``tlast``
   * - 255:0
     - The word, most significant hex digit first

The expected outbound stream does not depend on the timing of ``tvalid`` and ``tready`` on either
stream, so the testbench may add idle cycles and back-pressure freely.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Checks
     - Outbound
   * - job64
     - Tables and one 64-point job
     - H
   * - job128
     - Tables and one 128-point job
     - H
   * - job1024
     - Tables and one 1,024-point job, the only case that uses macros 1 to 3 of each bank
     - H
   * - workload64
     - Four 64-point jobs back to back, for throughput and activity
     - 4 H
   * - during_compute
     - A coset reload, a bad header and a second job sent while the first job computes
     - H, BAD_HEADER, H
   * - bad_header
     - Unknown types (0, 8, 9, 11), each reserved field, LOG_N out of range for JOB, COSET,
       DATA and TWIDDLE, header-like words in a discarded rest, then recovery
     - 15 BAD_HEADER and one NO_JOB, then H
   * - header_effects
     - A malformed JOB header disarms the armed job, a malformed COSET header invalidates the
       table
     - BAD_HEADER, NO_JOB, BAD_HEADER, REFUSED, H
   * - bad_length
     - JOB without Z, JOB with three words, short, long and empty twiddle packets, coset packets
       of the wrong length, a job on invalid tables, a data packet of 1,026 words
     - BAD_LENGTH and REFUSED words, then H
   * - refused
     - Short and long data, a coset table for another LOG_N, a zero-length data packet, a
       128-point job between
     - REFUSED words, H of 128, H of 64
   * - bad_word
     - Bit 254 in Z, bit 255 inside B, bit 254 on the last word of C, bad twiddle and coset
       words
     - BAD_WORD, NO_JOB, REFUSED words and two H
   * - stale_data
     - Data after a finished job, a new job with only C fresh that must wait for A and B
     - H, NO_JOB, BAD_HEADER, H
   * - no_job
     - Data before any job, a DATA header with ``tlast``, data after a finished job
     - NO_JOB words and one H
   * - refused_lengths
     - A refused job (B of 40 words), then a job whose C header is malformed and whose A is
       resent, which must not start until a good C
     - REFUSED, BAD_HEADER, H
   * - reload
     - Table loads while a job is armed, and a repeated DATA_A
     - H
   * - reset_mid_packet
     - A core reset inside C, whose remaining words look like headers without bit 255, and a
       core reset inside a twiddle load
     - REFUSED, H
   * - edge_values
     - A 64-point job with C all zero, A one repeated word and B holding 0, 1, -1 and r - 1, so
       that products with an even multiplicand and a zero low digit are common
     - H
   * - near_modulus
     - A 64-point job whose pointwise products (A B and A B - C times Z) lie within 2^150 of r
       on either side, so that the final correction's carries run through long stretches of
       columns
     - H
   * - stray_words
     - Words with bit 255 clear while a header is expected, and good COSET headers for other
       sizes inside a discarded rest, in Z and inside DATA_A, before a 64-point job that must run
     - BAD_HEADER, two BAD_WORD, H
   * - tags
     - TAG 0x00 and 0xFF on two jobs back to back, a job armed again under a new TAG, a refused
       job, JOB headers with a TAG whose packets fail (no Z, LOG_N 5, bit 24, bit 15, a bad Z,
       a third word), then a job with TAG 0x5A
     - Three H, REFUSED, BAD_LENGTH, three BAD_HEADER, BAD_WORD, BAD_LENGTH, NO_JOB, H
   * - tag_reserved
     - Each of bits 23:16 alone in DATA_A, DATA_B, DATA_C, TWIDDLE_FWD, TWIDDLE_INV and COSET
       headers while a job is armed, then its data, which the invalid tables refuse
     - 48 BAD_HEADER, REFUSED
   * - tag_held
     - A refused job (C of 63 words) and a job with another TAG behind it. The testbench holds
       the REFUSED word in the output register while the second job's header is taken and the
       job computes (run ``compute_wait``)
     - REFUSED, H
