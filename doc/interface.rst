======================
Melitaea-ICS interface
======================

``melitaea`` has six AXI4-Stream interfaces on ``clk`` and one AHB-Lite
subordinate on ``hclk``. The arithmetic behind each payload is given in
*Melitaea-ICS specification*, section Number formats.

Streams
=======

Every stream is AXI4-Stream on ``clk``. A beat is transferred at a rising edge
of ``clk`` at which ``tvalid`` and ``tready`` are both high. The block keeps an
output's ``tvalid`` and payload stable from the cycle it raises ``tvalid`` until
the beat is transferred, and you must do the same on its inputs. The ``tvalid``
and ``tready`` outputs of the block are driven from flops. Complex words carry I
in the low half and Q in the high half, two's complement.

``LANES`` is a parameter (2 to 4, 4 in the hardened block) and
``TAPS = 24 * LANES``. You can read ``LANES`` from the ID register.

Received samples
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``rx_tdata``
     - [11:0]
     - I, 12 bits
   * - ``rx_tdata``
     - [23:12]
     - Q, 12 bits
   * - ``rx_tuser``
     - [0]
     - strobe, first sample of a guard interval
   * - ``rx_tuser``
     - [1]
     - this symbol is the phase reference symbol, read only on a strobed
       sample
   * - ``rx_tvalid``, ``rx_tready``
     -
     - handshake, ``rx_tready`` is an output

The block accepts at most one sample every 28 cycles. ``rx_tready`` rises when
28 cycles have passed since the last accepted sample and the ``tx_`` output
register is free or is being emptied, and it stays high until a sample is
transferred. It falls in the cycle after the transfer, because its register
takes ``rx_tvalid`` from the pin. After ``rst_n`` no sample counts as accepted,
so ``rx_tready`` rises as soon as the three release cycles end. With a sample
offered every cycle and ``tx_tready`` high, one sample is accepted every 28
cycles exactly. The null symbol carries no strobe. Symbols are numbered by a
4-bit count of accepted strobes, so the symbol that starts at a strobe has the
count after it, modulo 16.

Cancelled samples
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``tx_tdata``
     - [11:0]
     - I of ``c[n]``
   * - ``tx_tdata``
     - [23:12]
     - Q of ``c[n]``
   * - ``tx_tvalid``, ``tx_tready``
     -
     - handshake, ``tx_tready`` is an input

Each accepted sample gives one ``tx_`` beat, in order. ``c[n]`` is in
the output register one cycle after ``r[n]`` is in the input register, so
``tx_tvalid`` with ``c[n]`` rises at the first edge after the edge that
transferred ``r[n]``. The sample latency limit is 4 cycles. While ``tx_tready``
is low and the output register is full, ``rx_tready`` stays low, so no sample is
lost.

Symbol readout
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``symbol_tdata``
     - [11:0]
     - I of a decimated sample
   * - ``symbol_tdata``
     - [23:12]
     - Q of a decimated sample
   * - ``symbol_tlast``
     -
     - set on the 2,048th beat of a readout
   * - ``symbol_tvalid``, ``symbol_tready``
     -
     - handshake, ``symbol_tready`` is an input

A readout always has 2,048 beats, the useful part of one symbol, and
starts once the symbol's last sample is stored. ``symbol_tvalid`` may drop
between beats, because a capture write has priority on the memory port.

The capture writer reaches the position of a readout's first beat about 1,024
``rx`` samples after the symbol completed, and then advances one position every
two ``rx`` samples. If it writes the word that holds the next beat not yet
presented on ``symbol_``, the beats not yet presented are sent as zero (I = Q =
0), and ``readout_overrun`` is set in STATUS. A beat already presented with
``symbol_tvalid`` keeps its data. The 2,048th beat still carries ``tlast``. The
carrier processor then holds its estimates until the next phase reference
symbol.

Only one readout runs. A symbol that completes during a readout waits in one
pending slot, and a newer complete symbol replaces it there. A pending symbol is
not checked for overrun while it waits. Once its readout runs, it is checked
like any other. If a readout is still running about 6,100 ``rx`` samples after
its symbol completed, the pending symbol has lost its first samples to the next
symbol and is read out with a valid tag. To avoid this, you
must transfer each readout within 1,024 ``rx`` samples (250 us) of its
symbol's completion, which also avoids all overruns.

Carriers
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``carrier_tdata``
     - [9:0]
     - I of carrier ``Y``
   * - ``carrier_tdata``
     - [19:10]
     - Q of carrier ``Y``
   * - ``carrier_tuser``
     - [10:0]
     - FFT bin, 0 to 2,047
   * - ``carrier_tlast``
     -
     - last carrier of the symbol
   * - ``carrier_tvalid``, ``carrier_tready``
     -
     - handshake, ``carrier_tready`` is an output

You send the carriers of each readout as one group, in ascending bin order. The
active carriers are bins 1 to 768 and 1,280 to 2,047 (1,536 carriers). Bin 0
and bins 769 to 1,279 are accepted and dropped, and a ``tlast`` on them is
ignored. The block expects the next active bin at each position and sets
``carrier_order`` when a bin differs, when ``tlast`` comes before the 1,536th
active carrier, or when the 1,536th comes without ``tlast``. A group ends at
``tlast`` on an active bin or at its 1,536th active carrier, whichever comes
first. ``carrier_tvalid`` may have gaps of any pattern. ``carrier_tready``
drops while the ``estimate_`` path could not absorb the carriers already
accepted. The path holds 10 corrections. With it empty and ``estimate_tready``
high, carriers offered in every cycle are taken in every cycle. With
``estimate_tready`` low, the block takes active carriers until 10 of them wait
for their corrections to be taken, and takes dropped bins among them. A
correction taken at an edge lets the next carrier in at the second edge after
it. From an empty path, a group that streams no corrections is taken in every
cycle whatever ``estimate_tready`` does. The
*Melitaea-ICS specification*, section Carrier processor, gives the exact rule.
``carrier_tready`` also falls at the edge that transfers a beat with
``carrier_tlast`` and stays low for the next 7 edges, so that a short group
finishes its memory writes before the next group reads them.

Each group is matched to the oldest tag of a finished readout. A group whose
first active carrier arrives when no tag is waiting is accepted and dropped. No
correction stream and no due entry come from it, and the block holds its
estimates until the next phase reference symbol, as after an overrun. You must
send exactly one group for each readout, after that readout's ``tlast``, to
avoid this.

Corrections
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``estimate_tdata``
     - [9:0]
     - I of correction ``D``
   * - ``estimate_tdata``
     - [19:10]
     - Q of correction ``D``
   * - ``estimate_tlast``
     -
     - correction of the group's last processed carrier
   * - ``estimate_tvalid``, ``estimate_tready``
     -
     - handshake, ``estimate_tready`` is an input

A correction stream has one beat per processed active carrier, in carrier order.
With ``estimate_tready`` high, each beat is offered no more than 8 cycles after
its carrier was accepted. No stream goes out until a phase reference symbol has
been processed in full, all 1,536 carriers, with ``freeze`` clear, and none goes
out for a dropped group. A stream of zeros goes out while ``freeze`` is set and
while the block holds after an overrun or a group that found no tag.

For the corrections of symbol ``m``, you must return on ``tap_`` the taps that
were in use during symbol ``m`` plus the inverse transform of the corrections.
The set takes effect from the strobe of symbol ``m+2`` and must be complete
before that strobe.

Tap sets
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``tap_tdata``
     - [11:0]
     - I of tap ``h``, value ``H / 2048``
   * - ``tap_tdata``
     - [23:12]
     - Q of tap ``h``
   * - ``tap_tlast``
     -
     - last tap of a set
   * - ``tap_tvalid``, ``tap_tready``
     -
     - handshake, ``tap_tready`` is an output

A set is ``TAPS`` beats (96 at four lanes), tap 0 first, with ``tlast`` on the
last one. Tap ``t`` weights the cancelled sample ``t+1`` samples before the
received sample that it cancels. One set answers one correction stream, in the
order of the streams. ``tap_tready`` is low while a complete set waits for its
strobe, and high otherwise. It falls in the second cycle after the transfer of
the last tap of a set that waits, and a tap transferred in between is held at
the port and taken after the swap. A set whose ``tlast`` comes after the cycle
in which its due strobe is accepted is discarded. It sets ``tap_late`` once the
first swap since ``rst_n`` has taken place. A set of the wrong length is
discarded and sets ``tap_length``. At the swap, SWAPS increments and
``active_bank`` in STATUS toggles. Until the first swap after ``rst_n``, all
taps read as zero and the block passes ``rx_`` to ``tx_`` unchanged.

Scan and test
-------------

``test_mode`` is static in each mode. It bypasses the ``rst_n`` synchronizer
and enables all clock gates. ``scan_enable`` and ``scan_in[7:0]`` are unused
in RTL and ``scan_out[7:0]`` is tied low there. The flow stitches eight chains
between them.

With ``test_mode`` and ``rst_n`` high, the ``rx_`` port register takes
``rx_tdata`` at every ``clk`` edge, whatever ``rx_tvalid`` and ``rx_tready``
are, and the ``tx_`` port register takes the result of the subtract at every
edge. As long as no tap set has been transferred since ``rst_n``, all taps
read as zero and the estimate stays zero, so ``tx_tdata`` after edge ``n+1``
equals the ``rx_tdata`` sampled at edge ``n``, with no transfer. The other
outputs are not specified in this state. You must change ``test_mode`` only
while ``rst_n`` is asserted, and assert ``rst_n`` again after you lower it.

AHB-Lite
========

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``ahb_hsel``
     - in
     - select
   * - ``ahb_haddr[7:0]``
     - in
     - byte offset, ``[7:2]`` selects the register, ``[1:0]`` is ignored
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer, IDLE and BUSY are ignored
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - ignored, all accesses are words
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - always 1
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, registered, in the data phase
   * - ``ahb_hresp``
     - out
     - always 0 (OKAY)

A transfer starts at an ``hclk`` edge with ``hsel``, ``htrans[1]`` and
``hready`` high. All accesses have zero wait states and an OKAY response.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 12 42

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Field
   * - 0x00
     - CONTROL
     - [3:0]
     - RW
     - 2
     - ``step``. Values 5 to 15 are stored and read back as written, and used
       as 4
   * -
     -
     - [4]
     - RW
     - 0
     - ``freeze``
   * - 0x04
     - STATUS
     - [0]
     - RO
     - 0
     - ``active_bank``
   * -
     -
     - [1]
     - W1C
     - 0
     - ``tap_late``
   * -
     -
     - [2]
     - W1C
     - 0
     - ``tap_length``
   * -
     -
     - [3]
     - W1C
     - 0
     - ``readout_overrun``
   * -
     -
     - [4]
     - W1C
     - 0
     - ``carrier_order``
   * -
     -
     - [5]
     - W1C
     - 0
     - ``output_clip``
   * - 0x08
     - SWAPS
     - [15:0]
     - RO
     - 0
     - tap swaps since ``rst_n``, wrapping
   * - 0x0C
     - ID
     - [7:0]
     - RO
     - ``LANES``
     - lane count
   * -
     -
     - [15:8]
     - RO
     - 0x02
     - version
   * -
     -
     - [31:16]
     - RO
     - 0x4D43
     - block code

Bits not listed read 0 and ignore writes, and so do offsets 0x10 to 0xFF.
Because ``haddr[1:0]`` is ignored, a byte address such as 0x01 reaches CONTROL
and writes the whole field. ID reads 0x4D430204 at four lanes. A write of 0 to
a W1C bit leaves it unchanged.

``step`` and ``freeze`` reach the ``clk`` domain within one round trip of the
crossing loop, at most 300 ns after the write. The carrier processor takes them
at the first active carrier of each group. STATUS ``active_bank``, the STATUS
flags and SWAPS follow the ``clk`` domain within the same 300 ns.

Output clip flag
----------------

``output_clip`` shows that the subtract has clamped a cancelled sample. It is
set when a sample whose I or Q part was clamped by ``sat12`` is loaded into
the ``tx_`` output register. A part is clamped when its rounded difference
``rne((8 * r - S) / 8)`` lies outside [-2048, 2047]. A difference of exactly
-2048 or 2047 is not clamped, and a clamp of I alone, of Q alone or of both
gives the same single event.

The event is taken in the ``clk`` cycle after the edge that loads the sample
(the edge after which ``tx_tvalid`` is 1 with that sample on ``tx_tdata``),
collected with the other four events and carried to ``hclk`` by the same
snapshot. A read of STATUS that starts 300 ns or more after that edge returns
``output_clip`` as 1, and a read before that edge returns the old value. A write
of 1 to bit 5 clears the flag, and a snapshot that carries a new clip event in
the same ``hclk`` cycle as the clearing write leaves it set. Many clamped samples
within one round trip give one flag. The flag does not show which part was
clamped or how many samples were.

A reset of one domain alone clears what that domain holds of a clip event.
``rst_n`` drops a clip event that the ``clk`` domain has collected but no
snapshot has carried yet, an event in a snapshot that the ``hclk`` end has not
yet taken can be lost, and a set ``output_clip`` stays set. ``hresetn``
clears ``output_clip``, and an event carried in the round trip around the reset
can be lost. A sample clamped after the release of either reset sets the flag
again within 300 ns.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - minimum length
     - 4 ``clk`` cycles
     - 2 ``hclk`` cycles
   * - returns to reset
     - the whole ``clk`` domain: partial sums, estimate and filter history
       zero, all taps read zero until the first swap, active bank 0, due
       queue and tag queue empty, partial set, open, pending and running
       symbols dropped, ring position 0, strobe count and swap count 0,
       ``referenced`` and ``hold`` clear, ``tap_late`` disarmed, ``clk`` copy of
       CONTROL at its reset value
     - the registers, and the ``hclk`` ends of both loops
   * - unchanged
     - the registers, and the SRAM contents
     - the ``clk`` domain, which keeps its CONTROL copy until the loop brings
       the reset value
   * - ports while in reset
     - all stream ``tvalid`` and ``tready`` outputs are 0, AHB-Lite works
     - no AHB-Lite transfer, ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` 0,
       streams work
   * - after release
     - stream outputs stay 0 for three more ``clk`` cycles (none in
       ``test_mode``), then follow their rules. SWAPS and ``active_bank`` read
       back 0 within 300 ns
     - a transfer in the first ``hclk`` cycle is served. CONTROL reads 2 and
       the ``clk`` copy follows within 300 ns. ``active_bank`` and SWAPS read 0
       until the loop brings the ``clk`` values, within 300 ns
   * - lost
     - a beat waiting on ``tx_``, packets in progress on ``symbol_`` and
       ``estimate_``, which end without ``tlast``, and events not yet carried
       to STATUS
     - STATUS flags, and events carried in the round trip around the reset

``rst_n`` is asserted asynchronously, at any point of any transfer. You must
restart the neighbour's side of the streams with it, because the block forgets
the readouts and correction streams it had sent. A set that the neighbour
returns for a stream sent before ``rst_n`` finds the due queue empty and is
discarded without ``tap_late``. With both resets together all registers and
the ``clk`` domain start from their reset state, and the first access after the
later release sees the reset values.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - capture write and readout read on ``symbol_i`` and ``symbol_q`` in the
       same cycle
     - the write goes first and the read waits a cycle. ``symbol_tvalid`` may
       drop between beats, never during a presented beat
   * - carrier processor read and its held write on ``reference`` or
       ``previous`` in the same cycle
     - the read goes first and never waits. The write waits one cycle in a
       holding register. Nothing of this is seen at the ports
   * - loader write and walk read on the tap banks
     - never meet, because the loader writes only the shadow bank and the swap
       takes place between two walks
   * - due strobe in the same cycle as a set's last tap
     - the last tap counts first, and the set swaps in at that strobe
   * - strobe while a set is loading
     - the strobe is counted and the set keeps loading. At its ``tlast`` the set
       is late if its due strobe has been reached
   * - tap offered while a complete set waits
     - not accepted, ``tap_tready`` is low until the swap. A tap transferred
       in the cycle after the last tap is held and taken after the swap
   * - tap set with no outstanding correction stream
     - discarded at its ``tlast``, ``tap_late`` if armed
   * - more than four outstanding correction streams, or a third readout
       finishing while two tags wait
     - the newest due entry or tag is dropped. A group's first active carrier
       frees its tag's place for a readout that ends in a later cycle. A
       readout that ends in the same cycle, while two tags wait, loses its tag
   * - overrun while a beat is presented
     - the presented beat keeps its data, later beats are zero, the last
       carries ``tlast``
   * - strobe before the open symbol's last sample, or on it
     - the open symbol is dropped with no readout, the new one opens
   * - CONTROL write while the loop carries an older word
     - the newer word follows within one round trip. The ``clk`` copy takes
       all fields of one word at once, so no word is torn
   * - CONTROL write near a group's first active carrier
     - the order is free. The group uses the old or the new value, and the next
       group uses the new one
   * - write of 1 to clear in the same cycle as a snapshot that carries a new
       event of that flag
     - the flag stays set
   * - several events of one kind within one round trip
     - one flag, with no count
   * - read in the cycle after a write to the same register
     - returns the written value
   * - SWAPS read near a swap
     - the order is free. The read returns the old or the new count, and the new
       one within 300 ns
   * - access in the first ``hclk`` cycle after ``hresetn``
     - served, with the register reset values
   * - access in the first ``clk`` cycles after ``rst_n`` alone
     - served, with CONTROL as written and SWAPS reaching 0 within 300 ns
   * - stream transfer in the first cycles after ``rst_n``
     - none in the three release cycles, because all ``tvalid`` and ``tready``
       outputs are 0
