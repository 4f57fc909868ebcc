Ikaite-EQ interface specification
=================================

This document gives what is seen at the ports of ``ikaite_eq``: the port list, the stream and packet formats, the
configuration registers, the memory words, the arithmetic of the equalizer at the symbol level, and the outcome
wherever two requests meet on one address or resource. The reference model in ``model/`` follows it bit for bit, and
the testbench is written from it.

Ports
-----

All functional ports are registered next to their pins. Streams follow AXI4-Stream: a transfer happens at a rising
edge of the port's clock where both ``tvalid`` and ``tready`` are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_fe``
     - in
     -
     - front-end sample clock, 80 MHz, asynchronous to ``clk_eq``
   * - ``fe_rst_n``
     - in
     - async
     - front-end reset, active low
   * - ``smp_tdata[31:0]``
     - in
     - clk_fe
     - sample, Q in [31:16] and I in [15:0], two's complement
   * - ``smp_tuser[1:0]``
     - in
     - clk_fe
     - bit 0 marks the first sample of a symbol, bit 1 the first sample of an SOSF field
   * - ``smp_tvalid``, ``smp_tready``
     - in, out
     - clk_fe
     - sample handshake
   * - ``clk_eq``
     - in
     -
     - core clock, 137 MHz (7.299 ns)
   * - ``eq_rst_n``
     - in
     - async
     - core reset, active low
   * - ``sym_tdata[31:0]``
     - out
     - clk_eq
     - equalized symbol, Q in [31:16] and I in [15:0], two's complement
   * - ``sym_tuser[2:0]``
     - out
     - clk_eq
     - bit 0 known symbol, bit 1 first symbol of an SOSF field, bit 2 first symbol of a new dwell
   * - ``sym_tvalid``, ``sym_tready``
     - out, in
     - clk_eq
     - symbol handshake
   * - ``cfg_in_tdata[7:0]``, ``cfg_in_tvalid``, ``cfg_in_tlast``, ``cfg_in_tready``
     - in, in, in, out
     - clk_eq
     - configuration packets
   * - ``cfg_out_tdata[7:0]``, ``cfg_out_tvalid``, ``cfg_out_tlast``, ``cfg_out_tready``
     - out, out, out, in
     - clk_eq
     - read-back answers
   * - ``dwell_strobe``
     - in
     - clk_eq
     - one-cycle strobe from the superframe timer at the start of a dwell. Every edge that samples
       ``dwell_strobe`` high is a strobe.
   * - ``dwell_slot[7:0]``
     - in
     - clk_eq
     - plan entry of the dwell that begins, valid with ``dwell_strobe``
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 25 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode, 1 and 1 in shift mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - scan chains; ``scan_out`` is low until the chains are stitched in the layout

Port budgets
~~~~~~~~~~~~

Budgets are the time taken outside the block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp_*``
     - 5.6
     - 5.6
   * - ``sym_tdata``, ``sym_tuser``, ``sym_tvalid``
     -
     - 4.75
   * - ``sym_tready``
     - 3.3
     -
   * - ``cfg_in_*``, ``cfg_out_*``
     - 2.9
     - 2.9
   * - ``dwell_strobe``, ``dwell_slot``
     - 3.65
     -
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 8.0
     - 8.0

Every port is driven by ``sg13g2_buf_2`` and loaded with 20 fF. Minimum delays are zero. ``fe_rst_n`` and
``eq_rst_n`` are asynchronous and reach only reset synchronizers, within 5.0 ns. ``test_mode`` and ``scan_en`` are held
static in each mode.

Resets
------

Each reset pin is sampled by two flops of its own clock, with no asynchronous clear. The internal reset asserts at
the second rising edge of that clock after the pin falls and releases at the second rising edge after the pin rises.
Edges below are counted from the pin change: edge 1 is the first rising edge of the named clock after it. A pin
that changes within a flop's setup window can add one edge. In test mode the synchronizers are bypassed, so each
reset asserts and releases asynchronously from its pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - clk_fe side
     - clk_eq side
   * - ``fe_rst_n``
     - FIFO write side and ``smp_tready``
     - flush: FIFO read side, regressor and alignment cleared, in-flight updates dropped
   * - ``eq_rst_n``
     - FIFO write side and ``smp_tready``
     - the whole core, including the flush

A flush returns both FIFO pointers to zero, discards every sample in the FIFO and in the regressor, and marks the
stream unaligned. A reset of ``clk_eq`` clears the live taps and power estimates to zero, clears the live-context
valid bit, drops a pending dwell switch, empties the output buffer, aborts the packet being received or answered,
and returns every configuration register to its reset value. The SRAM contents (banks and plan) are kept. A reset of
``clk_eq`` during a switch's save leaves each bank word of the old context either saved or as it was. A reset of
``clk_fe`` alone keeps the live taps, the live context, the configuration registers and a pending switch.

Latencies at the ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - After the pin falls
     - After the pin rises
   * - ``smp_tready`` (either pin)
     - can be high at clk_fe edges 1 and 2, low from edge 3
     - low at edges 1 to 3, high at edge 4
   * - ``cfg_in_tready`` (``eq_rst_n``)
     - can be high at clk_eq edges 1 and 2, low from edge 3
     - low at edges 1 to 3, high at edge 4
   * - ``sym_tvalid``, ``cfg_out_tvalid`` (``eq_rst_n``)
     - transfers can complete at clk_eq edges 1 and 2, low from edge 3
     - low until a new symbol or answer is ready
   * - ``dwell_strobe`` (``eq_rst_n``)
     - ignored from clk_eq edge 1
     - ignored at edges 1 to 3, honoured from edge 4

"High at edge 4" means that a transfer offered there is accepted, so the first sample and the first configuration
byte after a reset are taken at edge 4. Edge 4 after ``eq_rst_n`` rises can be edge 0 of a switch.

Transfers accepted at edges 1 and 2 after a pin falls meet logic that is about to be reset. A sample accepted on
``smp_*`` then is lost in the flush, and bytes accepted on ``cfg_in`` then belong to the packet that the reset
aborts. A packet whose last byte is accepted at edge 1 or 2 may or may not be applied, so software does not send
one. A packet whose access is still under way when ``eq_rst_n`` falls (``cfg_in_tready`` not yet high again after
its last byte) may or may not be applied. A strobe sampled at edge 1 or 2 has no effect. Symbols and answers delivered at edges 1 and 2 are correct
outputs of the state before the reset.

No port accepts a transfer while the logic behind it is in reset. Every ready and valid output is a register
that the internal reset of its own clock holds clear, and that register takes its first value after the release at
edge 3, so the first transfer is at edge 4. The strobe port register is enabled one edge after the release for the
same reason.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 50 ns (four ``clk_fe`` periods) while both clocks run. The slower clock
needs two edges to assert the internal reset, one more edge while it is asserted for the registers that take a
synchronous reset (those that drive the SRAM pins), and one edge of margin for a pin that changes inside a setup
window. A pulse of 50 ns therefore clears every register, pipeline and handshake of both domains, the FIFO
pointers and their synchronizers included. A shorter pulse can be missed by one domain.

Outputs after ``fe_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush reaches the FIFO read side at clk_eq edge 2 after ``fe_rst_n`` falls and the engine at edge 4. Every
symbol whose second sample was registered in the regressor before the FIFO read side is cleared is still filtered
and delivered, in order and unchanged, ahead of any symbol of the new stream. A symbol whose second sample was still
in the FIFO is not delivered. Let k be the number of symbols of the old stream delivered in all, counted from the
previous flush. Then:

* k is at least the number of symbols delivered before the pin fell, and at most the number of pairs whose second
  sample was accepted before the pin fell. Samples accepted at or after the fall never reach the regressor.
* After the flush, the live taps and power estimates hold the updates of every symbol up to symbol k-4 (the fourth
  last delivered), and no later one. Updates still in flight are dropped.
* The dwell goes on. Its first-three-symbols rule counts the old symbols, and updates resume at the first SOSF
  marker of the new stream.

k depends on the phase of the flush against the FIFO's pointer synchronizers and on engine stalls, so it is not
given exactly. Every later output follows from k by the rules of this document. A STATUS read whose packet ends
before clk_eq edge 8 after the fall may still show the stream aligned.

Sample stream
-------------

Each sample is rounded from 16 to 12 bits per component::

    r = (x + 8) >>> 4          (17-bit arithmetic)
    r = min(2047, max(-2048, r))

Two samples form a symbol. The first sample of a symbol carries ``smp_tuser[0]``. The first sample of the first
symbol of an SOSF field carries both ``smp_tuser[0]`` and ``smp_tuser[1]``. ``smp_tuser[1]`` without ``smp_tuser[0]``
has no effect.

Pairing
~~~~~~~

Samples are counted in write order from zero after each flush. Every accepted sample counts, whether it is later
used or dropped. Pairs are formed as follows:

* A sample with ``smp_tuser[0]`` set opens a pair. An open pair that has not yet been completed is discarded.
* A sample with ``smp_tuser[0]`` clear completes the open pair. With no pair open it is discarded.

A discarded sample never enters the regressor. Each discarded sample counts once in register ``PAIR_DROPS``.
Samples lost in a flush, including an open pair, are not counted. A well-formed stream discards nothing.

Regressor window
~~~~~~~~~~~~~~~~

Symbols are numbered n = 0, 1, 2 ... in the order of their completed pairs since the last flush. The window of
symbol n holds eight samples, newest first::

    x[n][k] = s[2n + 1 - k]        k = 0 ... 7

where s[j] is the j-th sample that entered the regressor after the flush (the second sample of symbol n is
s[2n+1]). Samples before the first one after a flush are zero.

The sample power of a window sample is::

    q = min(65535, (xi * xi + xq * xq) >> 8)

Equalizer arithmetic
--------------------

Each of the eight taps w[k] is complex, with 24-bit I and Q components in two's complement. The filter uses the 16
high bits h[k] = w[k] >>> 8 of each component.

Filter
~~~~~~

.. code-block:: text

    acc_i = sum over k of ( h_i[k] * x_i[n][k] - h_q[k] * x_q[n][k] )
    acc_q = sum over k of ( h_i[k] * x_q[n][k] + h_q[k] * x_i[n][k] )
    y_i   = sat16((acc_i + 512) >>> 10)
    y_q   = sat16((acc_q + 512) >>> 10)

sat16 limits a value to -32768 ... 32767. ``sym_tdata`` carries {y_q, y_i}.

Error and update
~~~~~~~~~~~~~~~~

On a symbol that makes an update (see Training), with reference d:

.. code-block:: text

    e_i = sat16(d_i - y_i)
    e_q = sat16(d_q - y_q)
    g_i[k] = e_i * x_i[n][k] + e_q * x_q[n][k]          (e times the conjugate of x)
    g_q[k] = e_q * x_i[n][k] - e_i * x_q[n][k]
    s[k]   = max(0, max(F, L(p[k])) + step - 8)          L(p) = floor(log2(p)), L(0) = 0
    D[k]   = (g[k] + 2^(s[k]-1)) >>> s[k]                if s[k] > 0, else g[k]   (each component)
    w[k]   = sat24(w[k] + D[k])                          (each component)
    p[k]   = p[k] + ((q[n][k] - p[k]) >>> avg)

where p[k] is the tap's 16-bit unsigned power estimate, q[n][k] the power of x[n][k], ``step`` and ``avg`` the step
exponent and power averaging exponent of the live dwell's plan entry. sat24 limits to -2^23 ... 2^23-1. The shift
s[k] uses the power estimate from before this update. The power update uses floor division (arithmetic shift).

F is the floor of the leading-one position (``INIT_POWER[19:16]``). It keeps the step bounded when a power estimate
is far below the signal's power, as after a restore of a word that was never written or was written with 0 or 1.
With a sample power of 4096, step 8 and F = 10, an estimate of 0 gives a shift of 10 rather than 12, so the first
updates are four times too large, not 4096 times. Software sets F a little below the lowest expected sample power.

Update delay
~~~~~~~~~~~~

The update of symbol n is committed after the filter of symbol n+3 and before the filter of symbol n+4. Symbol m
is therefore filtered with the taps that hold the updates of every symbol up to m-4, and each update uses the taps
and power estimates left by every earlier update. This delay is counted in symbols and does not depend on stalls.

Training
~~~~~~~~

A symbol makes an update when all of the following hold:

* the stream is aligned (an SOSF marker has been seen since the last flush and the last ``eq_rst_n``),
* the symbol is a known symbol (see Reference),
* the live-context valid bit is set, and the live dwell's plan entry has its training enable set,
* the symbol is not one of the first three symbols of its dwell, counted from the first symbol filtered with
  restored taps,
* no dwell switch and no flush falls between the symbol and the symbol three later (the update of symbol n is
  dropped if symbol n+1, n+2 or n+3 belongs to a new dwell, or if a flush comes before symbol n+3 has been
  filtered).

An update dropped this way changes neither taps nor power estimates.

Reference
---------

Symbols are counted k = 0, 1, 2 ... from the symbol whose first sample carries ``smp_tuser[1]``. A later marker
restarts the count, the SOSF register and the pilot schedule at k = 0. A marker on an opening sample that is then
discarded has no effect. The count saturates at 2^20 - 1. Once k has saturated, every later symbol is known exactly
when the symbol with k = 2^20 - 1 was, until the next marker. The stream becomes aligned at symbol k = 0. A symbol is known when the stream is aligned and either
k < 270 (SOSF field) or k is in a pilot field::

    k >= PILOT_START  and  PILOT_PERIOD != 0  and  (k - PILOT_START) mod PILOT_PERIOD < PILOT_LENGTH

The formula holds while the pilot registers are constant. The schedule is kept in counters, so that a write during
traffic takes effect as follows. A field starts at the symbol with k = ``PILOT_START``, and ``PILOT_PERIOD``
symbols after the previous field start, counted with the value read at that start. It lasts ``PILOT_LENGTH``
symbols, as read at its start. No symbol is a pilot while ``PILOT_PERIOD`` is 0. An SOSF marker stops the schedule
until k reaches ``PILOT_START`` again.

The reference d of a known symbol is built from the amplitude A (register ``REF_AMP``).

SOSF symbols (k < 270) are pi/2-BPSK. A 15-bit register r starts at ``SOSF_SEED`` on symbol 0 and advances once per
SOSF symbol::

    b     = r[14] ^ r[13]
    r     = {r[13:0], b}            (after use)
    sign  = b ? -1 : +1
    d     = sign * ( A,  A)         k even
    d     = sign * (-A,  A)         k odd

Pilot symbols are (A, A) rotated by the DVB-S2 physical-layer scrambler. Two 18-bit registers X and Y start at
``SCRAMBLER_INIT`` and 0x3FFFF on symbol k = 270 and advance once per symbol, known or not, from then on. For the
symbol at hand::

    zb = X[0] ^ Y[0]
    za = (X[4] ^ X[6] ^ X[15]) ^ (Y[5] ^ Y[6] ^ Y[8] ^ Y[9] ^ Y[10] ^ Y[11] ^ Y[12] ^ Y[13] ^ Y[14] ^ Y[15])
    R  = 2 * za + zb
    X  = {X[0] ^ X[7], X[17:1]}     (after use)
    Y  = {Y[0] ^ Y[5] ^ Y[7] ^ Y[10], Y[17:1]}
    d  = ( A,  A) for R = 0,  (-A,  A) for R = 1,  (-A, -A) for R = 2,  ( A, -A) for R = 3

``sym_tuser[0]`` is set on every known symbol, and ``sym_tuser[1]`` on every symbol with k = 0.

Dwell switch
------------

A dwell switch saves the taps and power estimates of the live context to the banks and restores those of the
context that the new dwell names. It is tied to the sample stream, so samples written before the strobe are
filtered with the old taps even when the FIFO holds a backlog.

Switch position
~~~~~~~~~~~~~~~

The strobe is sampled at a ``clk_eq`` edge, called edge 0. At edge 0 the switch position P is recorded: the
number of samples written into the FIFO since the last flush, as seen through the two-stage synchronizer. A sample
accepted at ``clk_fe`` edge a is written at ``clk_fe`` edge a+1. It is counted in P exactly when edge a+1 comes before
the ``clk_eq`` edge two cycles ahead of edge 0 (edge -2). A sample written at or after edge -2 is not counted.

The first symbol of the new dwell is the first symbol whose first sample has an index of P or more. Every earlier
symbol belongs to the old dwell. A switch still pending when a flush reaches the engine loads at the first symbol of
the new stream.

Sequence
~~~~~~~~

#. The plan entry at ``dwell_slot`` is read. It names the new context c and the dwell's step exponent, averaging
   exponent and training enable, which hold for the whole dwell.
#. The new context's two words are read from all four banks.
#. The engine filters every symbol of the old dwell with the old taps. Updates of the last three symbols of the old
   dwell are dropped.
#. If the live-context valid bit is set, the live taps and power estimates are written to the old context's words.
#. The live taps and power estimates are loaded, by the first rule that applies:

   * with the configured initial values (``INIT_TAP``, ``INIT_POWER``) if the plan entry's fresh-start flag is set,
   * unchanged if the new context equals the live context and the valid bit is set,
   * otherwise with the words read from the banks.

#. The live context becomes c, the valid bit is set, and the first symbol of the new dwell carries ``sym_tuser[2]``.
   Its updates and those of the next two symbols are suppressed.

Initial values: every tap is zero except tap ``INIT_TAP[18:16]``, whose I component is ``INIT_TAP[15:0] << 8``. Every
power estimate is ``INIT_POWER[15:0]``.

Strobes close together
~~~~~~~~~~~~~~~~~~~~~~

A strobe that arrives before the pending switch has loaded the live taps replaces it. The new strobe records its own
position and plan entry, the restore starts again, and ``STROBES_REPLACED`` counts one. The replaced strobe has no
effect. A strobe sampled at the load edge L starts a new switch, and one sampled one edge earlier replaces the
pending one.

The live taps are loaded when the slot of the first symbol of the new dwell starts, so a switch stays pending while
the engine waits for that symbol's samples, even with its position already reached. A second strobe in that time
replaces it. The updates still pending from the old dwell are dropped in either case, as Training requires, because
the next symbol belongs to a new dwell.

Timing
~~~~~~

With no backlog, and with both samples of the new dwell's first symbol written into the FIFO before edge 0, the first filter product with the restored
taps is registered at most 8 ``clk_eq`` cycles after the edge that launches the strobe (edge -1). This holds at every
phase of the engine's slots, including a last symbol of the old dwell whose slot starts up to four cycles after
edge 0. A backlog of old samples delays the switch until the engine has reached the position; a switch is
never taken before that.

Memories
--------

Banks
~~~~~

Bank b (b = 0 ... 3) holds taps 2b and 2b+1 of every context. Context c (0 ... 127) occupies words 2c and 2c+1.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 2c
     - [15:0]
     - tap 2b, I bits 23:8
   * -
     - [31:16]
     - tap 2b, Q bits 23:8
   * -
     - [47:32]
     - tap 2b+1, I bits 23:8
   * -
     - [63:48]
     - tap 2b+1, Q bits 23:8
   * - 2c+1
     - [15:0]
     - power estimate of tap 2b
   * -
     - [31:16]
     - power estimate of tap 2b+1
   * -
     - [39:32]
     - tap 2b, I bits 7:0
   * -
     - [47:40]
     - tap 2b, Q bits 7:0
   * -
     - [55:48]
     - tap 2b+1, I bits 7:0
   * -
     - [63:56]
     - tap 2b+1, Q bits 7:0

Plan
~~~~

Each of the 256 entries is one 32-bit word. Bits that are not listed are stored and read back, and have no effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - context
     - context number 0 ... 127
   * - [11:8]
     - step
     - step exponent
   * - [15:12]
     - avg
     - power averaging exponent
   * - [16]
     - train
     - training enable
   * - [17]
     - fresh
     - fresh start: load the configured initial values instead of the banks

Configuration packets
---------------------

A packet is a sequence of bytes on ``cfg_in`` ending with ``cfg_in_tlast``. The first byte is the opcode. Multi-byte
data are sent most significant byte first. Answers go out on ``cfg_out`` with ``cfg_out_tlast`` on the last byte.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Bytes after the opcode
     - Answer
   * - 0x01
     - REG_WRITE
     - address, data[31:24], data[23:16], data[15:8], data[7:0]
     - none
   * - 0x02
     - REG_READ
     - address
     - 0x02, address, data[31:24] ... data[7:0]
   * - 0x03
     - PLAN_WRITE
     - entry, data[31:24] ... data[7:0]
     - none
   * - 0x04
     - PLAN_READ
     - entry
     - 0x04, entry, data[31:24] ... data[7:0]
   * - 0x05
     - BANK_WRITE
     - bank, word, data[63:56] ... data[7:0]
     - none
   * - 0x06
     - BANK_READ
     - bank, word
     - 0x06, bank, word, data[63:56] ... data[7:0]

The bank byte selects a bank with its bits [1:0]; its other bits are ignored and echoed. A packet whose opcode is
not in the table, or whose length differs from the table, is malformed: it is discarded at its last byte without any
access or answer, and ``PACKETS_DROPPED`` counts one. A packet is applied only after its last byte has been
accepted, so a truncated packet has no effect.

Packets are handled in order, one at a time. ``cfg_in_tready`` goes low while an access is under way and while an
answer is waiting for or being sent on ``cfg_out``. No byte is ever lost: a byte accepted on ``cfg_in`` is always
handled. An answer is held, byte for byte, for as long as ``cfg_out_tready`` is low.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Addresses that are not listed read as zero, and writes to them or to read-only registers are ignored. Bits outside
a register's listed fields are ignored on write and read as zero. Counters
saturate at 0xFFFF and are cleared only by ``eq_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x1CA17E01
     - block identifier
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [6:0] live context, [7] live-context valid, [8] stream aligned, set at the slot start of the symbol with
       k = 0, [9] dwell switch pending, set at edge 1 after a strobe's edge 0 and cleared at L, [17:10] plan entry of
       the live dwell
   * - 0x02
     - ``REF_AMP``
     - RW
     - 0x00002D41
     - [14:0] reference amplitude A
   * - 0x03
     - ``SOSF_SEED``
     - RW
     - 0x00004A3B
     - [14:0] start value of the SOSF sequence register
   * - 0x04
     - ``SCRAMBLER_INIT``
     - RW
     - 0x00000001
     - [17:0] start value of the scrambler's X register
   * - 0x05
     - ``PILOT_START``
     - RW
     - 0x000005FA
     - [19:0] symbol count k of the first pilot symbol (1530)
   * - 0x06
     - ``PILOT_PERIOD``
     - RW
     - 0x000005C4
     - [15:0] distance between pilot field starts in symbols (1476); 0 disables pilots
   * - 0x07
     - ``PILOT_LENGTH``
     - RW
     - 0x00000024
     - [7:0] pilot field length in symbols (36)
   * - 0x08
     - ``INIT_TAP``
     - RW
     - 0x00034000
     - [15:0] initial gain (I bits 23:8 of one tap), [18:16] its tap number
   * - 0x09
     - ``INIT_POWER``
     - RW
     - 0x000A0800
     - [15:0] initial power estimate of every tap, [19:16] floor F of the leading-one position in the step shift
   * - 0x0A
     - ``STROBES_REPLACED``
     - RO
     - 0
     - [15:0] strobes replaced by a later one before their switch, counted at edge 2 after the replacing strobe
   * - 0x0B
     - ``PACKETS_DROPPED``
     - RO
     - 0
     - [15:0] malformed packets
   * - 0x0C
     - ``PAIR_DROPS``
     - RO
     - 0
     - [15:0] samples discarded by pairing
   * - 0x0D
     - ``SWITCHES``
     - RO
     - 0
     - [15:0] dwell switches that loaded the live taps

Switch read-back
~~~~~~~~~~~~~~~~

``STATUS[17:10]`` and ``SWITCHES`` are new in release 1.1. Release 1.0 reads both as zero.

A switch is complete at the ``clk_eq`` edge L that loads the live taps, which is the slot start of the first symbol
of the new dwell (the symbol that carries ``sym_tuser[2]``). At edge L the live context, the valid bit and
``STATUS[17:10]`` take the new dwell's values, and ``SWITCHES`` counts one. ``STATUS[17:10]`` is the ``dwell_slot``
value sampled with the strobe that started the switch. Every switch counts, whichever load rule applied (fresh
start, kept or restored from the banks). A replaced strobe loads nothing and is not counted, and a strobe that
``eq_rst_n`` drops is not counted either. Both fields read zero after ``eq_rst_n`` and keep their values through
``fe_rst_n`` alone.

Let edge a be the ``clk_eq`` edge that accepts the last byte of a REG_READ. The answer carries the register values
held after edge a+1. A switch completed at edge a+1 or earlier is seen, and one completed at edge a+2 or later is
not. A read that meets a switch therefore returns either the whole state before the switch or the whole state after
it, since ``STATUS`` and ``SWITCHES`` change at the same edge.

Writes during traffic
~~~~~~~~~~~~~~~~~~~~~

Registers 0x02 to 0x09 may be written while symbols flow. Let edge a be the ``clk_eq`` edge that accepts the last
byte of a REG_WRITE. The register holds the new value from edge a+2 on, and a REG_READ that follows returns it.
The engine reads each register at the slot start of a symbol, as listed below. A symbol whose slot starts at or
before edge a+2 uses the old value, and a symbol whose slot starts at edge a+3 or later uses the new one, except
where the table says otherwise. Slot starts can be seen at the ports, because with ``sym_tready`` high and the
output buffer empty a symbol appears 5 + ceil(8/LANES) cycles after its slot starts (seven at four lanes, eight
at three). Writes to read-only registers and to
unlisted addresses are ignored at any time.

.. list-table::
   :header-rows: 1

   * - Register
     - Read by the engine
     - First use of a new value
   * - ``REF_AMP``
     - at the slot start of every known symbol
     - the first symbol whose slot starts at edge a+3 or later
   * - ``SOSF_SEED``
     - at the slot start of a symbol that carries an SOSF marker
     - the first marker whose symbol starts at edge a+3 or later
   * - ``SCRAMBLER_INIT``
     - at the slot start of the symbol with k = 270
     - as ``SOSF_SEED``
   * - ``PILOT_START``
     - compared with k at every slot start
     - the first slot that starts at edge a+4 or later
   * - ``PILOT_PERIOD``, ``PILOT_LENGTH``
     - loaded into the pilot counters at each field start (see Reference), and ``PILOT_PERIOD`` = 0 is also checked
       at every slot start
     - the first field start whose slot starts at edge a+3 or later
   * - ``INIT_TAP``, ``INIT_POWER[15:0]``
     - at a fresh start, with S the slot start of the new dwell's first symbol, the taps of lane position j at edge
       S+j (four lanes: taps 0, 2, 4 and 6 at S, the others at S+1; three lanes: taps 0, 3 and 6 at S, 1, 4 and 7
       at S+1, 2 and 5 at S+2), and every power estimate at S+2 (three lanes: S+3)
     - a value read at edge a+3 or later is new, and one read earlier is old
   * - ``INIT_POWER[19:16]`` (F)
     - by the update of symbol n while its step shifts are formed, between the slot starts of symbols n+2 and n+3
     - the update uses the new F if the slot of symbol n+2 starts at edge a+3 or later, and the old F if the slot of
       symbol n+3 starts at or before edge a+2. Otherwise each tap takes either value.

Software that needs a change to take effect at a known symbol stops the sample stream, waits until the last symbol
has appeared on ``sym_tdata``, writes the register and then resumes the stream. The new value then holds from the
first symbol after the pause. Only the updates of the last four symbols before the pause may then see either value
of F (the update of the fourth symbol before the pause takes the old F, that of the third either, the last two the
new F).

Where requests meet
-------------------

The banks and the plan each have one port, shared by the dwell sequencer and the configuration decoder.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration access and dwell sequencer want the same SRAM in the same cycle
     - The sequencer goes first. A bank access is repeated in the next cycle that the sequencer's own accesses
       leave free. An access is complete only once it has reached the SRAM pins, and its answer carries the data
       read then.
   * - A strobe arrives while a configuration access to the plan is about to reach the pins
     - The strobe's plan read takes the port. A displaced plan access is tried again two cycles later, so strobes on
       every second edge hold it back until they stop. It is not lost.
   * - BANK_WRITE to a word of the live context
     - Only the bank changes. The live taps are not affected, and the next switch overwrites the word with the live
       taps if the valid bit is set.
   * - BANK_READ of a word of the live context
     - Returns the bank word, which holds the values of the last save, not the live taps.
   * - BANK_WRITE or PLAN_WRITE to the context or entry of a pending switch
     - The order against the switch's own reads and writes is free, word by word. Each restored word, and the plan
       entry the strobe reads, is either entirely old or entirely new, and a word of the old context holds either
       the saved value or the written one. Software avoids it.
   * - PLAN_WRITE to the entry of the live dwell
     - The live dwell keeps the settings read at its strobe. A later strobe to the entry reads the new word.
   * - BANK_WRITE to a context that no pending switch reads or saves
     - Only the bank changes. The next restore of that context loads the written words.
   * - PLAN_READ or BANK_READ during traffic
     - Returns the word stored when the access reaches the pins. A bank word changes only at a switch's save or by
       a BANK_WRITE.
   * - REG_WRITE to a register that the engine reads, during traffic
     - See Writes during traffic.
   * - Read-back while ``cfg_out_tready`` is low
     - The answer waits. ``cfg_in_tready`` stays low from the read packet's last byte until the answer's last byte
       has been accepted.
   * - Strobe before a pending switch has loaded the live taps
     - Replaces the pending switch (see Strobes close together).
   * - ``dwell_strobe`` from clk_eq edge 1 after ``eq_rst_n`` falls to edge 3 after it rises
     - Ignored (see Resets).

Output stream
-------------

Every symbol whose pair reaches the regressor is filtered and sent on ``sym_tdata`` in order, with its ``sym_tuser``
bits. The output buffer holds four symbols, and ``sym_tready`` reaches only that buffer. While the buffer is full the
engine stops, the FIFO fills, and ``smp_tready`` falls. No sample and no symbol is ever lost or repeated.

At four and five lanes the engine processes one symbol every four ``clk_eq`` cycles while samples are waiting
(34.25 Mbaud), 0.7% faster than the 34 Mbaud stream. A symbol appears on ``sym_tdata`` 5 + ceil(8/LANES) cycles after
the edge at which its slot starts when the output buffer is empty (seven at four lanes, eight at three). The slot
starts at the edge that registers the symbol's second sample in the regressor, unless the engine is busy or stopped.

Figures
~~~~~~~

The testbench measures these at the ports, from the fixed latencies above and from the bit-exact agreement with the
reference model:

* ``lanes``: the number of multiplier lanes (4).
* ``symbol_cycles``: ``clk_eq`` cycles per output symbol over at least 1,000 symbols in steady state, with samples
  waiting and ``sym_tready`` high.
* ``update_loop_cycles``: from the edge that registers a known symbol's second sample in the regressor to the edge
  that registers the first filter product that uses its update.
* ``switch_cycles``: from the edge that launches the strobe to the edge that registers the first filter product with
  the restored taps, with no backlog.
