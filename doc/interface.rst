Hummingbird-PDCCH interface
===========================

The block has three interfaces in the ``clk`` domain (the FFT port, subframe
timing with the sleep request, and the DCI port), a configuration ring in the
``ring_clk`` domain, and the test ports. Inputs are registered by the first
flip-flop they reach and outputs are driven from registers, except
``dci_ready``, which reaches the DCI output register in the same cycle.


Ports
-----

Budgets are the external delays against the mean clock arrival at the port
registers in the ``func`` mode. In the ``shift`` mode all ports have 40% of the
10 ns period. Sign-off drives each input with ``BUFx2_ASAP7_75t_R`` and loads
each output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 14 42

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock, 983.04 MHz (1017.25 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Reset of the ``clk`` domain, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - in 405 ps
     - A word is presented (no back-pressure)
   * - ``fft_data``
     - in
     - 128
     - ``clk``
     - in 405 ps
     - Two subcarriers for both antennas (section FFT word)
   * - ``fft_symbol``
     - in
     - 4
     - ``clk``
     - in 405 ps
     - OFDM symbol in the subframe, 0 to 13
   * - ``fft_word``
     - in
     - 10
     - ``clk``
     - in 405 ps
     - Word index in the symbol, 0 to ``6 N_RB - 1``
   * - ``sf_start``
     - in
     - 1
     - ``clk``
     - in 460 ps
     - One-cycle pulse at the start of a subframe
   * - ``sf_number``
     - in
     - 4
     - ``clk``
     - in 460 ps
     - Subframe number 0 to 9, sampled with ``sf_start``
   * - ``sleep_req``
     - out
     - 1
     - ``clk``
     - out 460 ps
     - Level, the front end may sleep until the next subframe
   * - ``dci_valid``
     - out
     - 1
     - ``clk``
     - out 510 ps
     - A DCI word is presented
   * - ``dci_data``
     - out
     - 80
     - ``clk``
     - out 510 ps
     - DCI word (section DCI word)
   * - ``dci_ready``
     - in
     - 1
     - ``clk``
     - in 510 ps
     - The modem takes the presented word, combinational to the output
       register enable
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 125 MHz (8 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the ``ring_clk`` domain, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - in 3.2 ns
     - A ring byte is presented
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - in 3.2 ns
     - The byte is the first of a frame (counts only with ``ring_in_valid``)
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - in 3.2 ns
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - out 3.2 ns
     - Forwarded byte is presented
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - out 3.2 ns
     - Forwarded byte is the first of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - out 3.2 ns
     - Forwarded byte, possibly edited
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - in 40%
     - Scan shift enable and test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - in 40%
     - Lets the reset ports drive the internal resets directly
   * - ``scan_in``
     - in
     - 9
     - both
     - in 40%
     - Chain inputs, eight in the ``clk`` domain and one in the ``ring_clk``
       domain
   * - ``scan_out``
     - out
     - 9
     - both
     - out 40%
     - Chain outputs, tied to 0 in the RTL and connected by stitching

Outside test, ``scan_en`` and ``test_mode`` must be held low.


FFT port
--------

The FFT port is a valid-only stream. A word is taken at each rising edge of
``clk`` with ``fft_valid`` high while a subframe is open, that is from an
accepted ``sf_start`` until the verdict of that subframe. The first word of a
subframe may come in the cycle after ``sf_start``. A word in the same cycle as
``sf_start`` is not part of the new subframe.

The sender must keep these rules:

* every word of a control symbol is sent exactly once, in any order,
* symbols come in ascending order, and all words of a symbol are sent before the
  first word of the next one,
* a symbol starts at least 4,096 cycles after the previous one started, also
  when the two belong to different subframes.

Words are dropped without effect while no subframe is open, while ``rst_n`` is
active, and for symbols 4 to 13. The block does not check the rules above. A
subframe in which the sender breaks one has undefined results, and the next
accepted ``sf_start`` restarts all units cleanly.

FFT word
~~~~~~~~

Word ``w`` of a symbol carries subcarriers ``2w`` and ``2w + 1``, counted from
the lowest frequency with DC not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 15

   * - Bits
     - Subcarrier
     - Antenna
     - Part
   * - [15:0]
     - ``2w``
     - 0
     - I
   * - [31:16]
     - ``2w``
     - 0
     - Q
   * - [47:32]
     - ``2w``
     - 1
     - I
   * - [63:48]
     - ``2w``
     - 1
     - Q
   * - [79:64]
     - ``2w + 1``
     - 0
     - I
   * - [95:80]
     - ``2w + 1``
     - 0
     - Q
   * - [111:96]
     - ``2w + 1``
     - 1
     - I
   * - [127:112]
     - ``2w + 1``
     - 1
     - Q

Each part is a 16-bit two's complement value.


Subframe timing and sleep request
---------------------------------

``sf_start`` is accepted when an active or a pending configuration is valid. An
accepted ``sf_start`` makes a pending set active, latches ``sf_number``, clears
``sleep_req`` and opens a new subframe. An ``sf_start`` with no valid set has no
effect. ``sf_number`` must lie in 0 to 9.

When the edge ``t`` takes an accepted ``sf_start``, the new subframe starts at
edge ``t + 1`` and ``sleep_req`` is low from edge ``t + 2``. An FFT word taken at
edge ``t`` belongs to the old subframe, and the first word of the new one may be
taken at edge ``t + 1``.

``sleep_req`` rises within 4 cycles of the last scheduled CRC result when no
candidate of the subframe passed, and with no candidate scheduled it rises
within 4 cycles of the end of the descrambling pass. At the ports, ``sleep_req``
rises no later than the edge at which the word of a passing last candidate
would be presented, with ``dci_ready`` high and the queue empty. It stays high
until the
next accepted ``sf_start``. It never rises in a subframe that produced a grant,
and it is low from the second edge after ``rst_n`` falls until the reset ends.


DCI port
--------

The DCI port is a valid/ready interface. A word transfers at a rising edge at
which ``dci_valid`` and ``dci_ready`` are both high. The output register
(``dci_valid`` and ``dci_data``) loads when ``dci_valid`` is low or
``dci_ready`` is high, so a presented word stays unchanged until it is taken,
and words can transfer on consecutive cycles.

Grants leave in schedule order within a subframe and subframe by subframe. The
last grant of a subframe carries the last-grant flag, and the others have
it clear. A subframe with no grant sends no word. ``dci_ready`` may depend
combinationally on ``dci_valid`` and ``dci_data``, because both come straight
from registers and no loop can form. While ``dci_ready`` is low the queue of
three words fills and decoding stalls, which delays the verdict but
changes no result. The verdict latency bound assumes ``dci_ready`` high. The
decode budget (44 decodes in 6,000 cycles, 4,000 with three engines) counts
from the end of the descrambling pass. The decoder unit bench holds it, and at
the ports it shows only within the verdict bound.

DCI word
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [79:16]
     - Payload ``a(0)`` at bit 79 down to ``a(size-1)`` at bit ``80 - size``,
       zeros below, where ``size`` is ``DCI_SIZE_A`` or ``DCI_SIZE_B``
   * - [15:9]
     - First CCE, 0 to 86
   * - [8:7]
     - Aggregation level, 0 to 3 for levels 1, 2, 4 and 8
   * - [6]
     - DCI size, 0 for ``DCI_SIZE_A``, 1 for ``DCI_SIZE_B``
   * - [5]
     - Search space, 0 for common, 1 for UE-specific
   * - [4:1]
     - Subframe number
   * - [0]
     - Last grant of the subframe

Bits [15:0] form the descriptor. A candidate found in both spaces at the same
first CCE, level and size is decoded once and reported as common.


Configuration ring
------------------

The ring passes bytes from node to node, one node per ``ring_clk`` cycle. The
outputs ``ring_out_*`` are the registered, possibly edited, inputs
``ring_in_*`` of the previous cycle. Bytes may have gaps (``ring_in_valid``
low) between them.

A frame has three bytes, the first marked by ``ring_in_first``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Bits
     - Content
   * - 0
     - [7]
     - Done, set by the node that executed the frame
   * - 0
     - [6:0]
     - Hop count, the number of nodes still to pass before the target
   * - 1
     - [7]
     - 1 for a write, 0 for a read
   * - 1
     - [6:0]
     - Register address
   * - 2
     - [7:0]
     - Write data, or the read result on the way back

A node handles a frame as follows.

* A frame opens at a valid byte with ``ring_in_first`` and stays open until the
  next one. Bytes of an open frame are forwarded one cycle later, the first with
  ``ring_out_first``. Bytes received while no frame is open are dropped.
* A header with done set is forwarded unchanged.
* A header with done clear and a hop count above 0 is forwarded with the count
  decremented.
* A header with done clear and a hop count of 0 addresses this node. The header
  goes on with done set and a count of 0, and byte 1 goes on unchanged. For a
  read, byte 2 is replaced by the register value. For a write, byte 2 goes on
  unchanged and the write takes effect as it arrives.
* A frame that a new first byte cuts before its byte 2 is not executed.
* Bytes beyond the third are forwarded unchanged and ignored.

The host addresses the instance ``n`` places down the chain with a hop count of
``n``. A frame that returns to the host with done clear found no node at that
distance.


Registers
---------

Register writes go to the shadow set and reads return the shadow set, apart
from ``CONTROL`` and ``ID``. A write that a rule ignores leaves the register
unchanged. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 7 14 22 8 49

   * - Addr
     - Name
     - Bits
     - Default
     - Write rule
   * - 0x00
     - ``CELL_ID_LO``
     - [7:0] cell ID bits 7 to 0
     - 0x00
     - Any value
   * - 0x01
     - ``CELL_ID_HI``
     - [0] cell ID bit 8
     - 0x00
     - Bits [7:1] ignored
   * - 0x02
     - ``BANDWIDTH``
     - [2:0] 0 to 5 for 6, 15, 25, 50, 75 and 100 RB
     - 5
     - Written only when the whole byte is 0x00 to 0x05
   * - 0x03
     - ``PHICH_NG``
     - [1:0] 0 to 3 for Ng of 1/6, 1/2, 1 and 2
     - 0
     - Bits [7:2] ignored
   * - 0x04
     - ``RNTI_LO``
     - [7:0] C-RNTI bits 7 to 0
     - 0x01
     - Any value
   * - 0x05
     - ``RNTI_HI``
     - [7:0] C-RNTI bits 15 to 8
     - 0x00
     - Any value
   * - 0x06
     - ``DCI_SIZE_A``
     - [6:0] payload bits, 12 to 64
     - 27
     - Written only when the whole byte is 0x0C to 0x40
   * - 0x07
     - ``DCI_SIZE_B``
     - [6:0] payload bits, 12 to 64
     - 31
     - Written only when the whole byte is 0x0C to 0x40
   * - 0x08
     - ``LLR_SHIFT``
     - [4:0] rounding shift of the combiner sums
     - 22
     - Bits [7:5] ignored
   * - 0x09
     - ``CONTROL``
     - Write [0] apply. Read [0] apply in progress, [1] configured
     -
     - A write with bit 0 set requests an apply, other bits ignored
   * - 0x0A
     - ``ID``
     - [7:0] 0x48, read only
     -
     - Writes ignored
   * - other
     -
     - Read 0x00
     -
     - Writes ignored

A byte with bit 7 set is therefore ignored by ``BANDWIDTH``, ``DCI_SIZE_A`` and
``DCI_SIZE_B`` even when its low bits are in range (0x85 leaves ``BANDWIDTH`` as
it was). Cell IDs 504 to 511 are accepted and used as given.

Apply handshake
~~~~~~~~~~~~~~~

A configuration reaches the decoder as follows.

#. The host writes any registers it needs.
#. The host writes ``CONTROL`` with bit 0 set. From byte 2 of that frame
   ``CONTROL[0]`` reads 1.
#. The ring side loads the transfer register from the shadow set and raises the
   request. The ``clk`` side copies the transfer register into the pending set,
   sets ``configured`` and acknowledges. ``CONTROL[1]`` reads 1 once the flag has
   crossed back.
#. After the four phases, with two synchronizer stages each way, the handshake
   is idle and ``CONTROL[0]`` reads 0. With the ``clk`` domain running,
   ``CONTROL[0]`` reads 0 at most 12 ``ring_clk`` cycles after the edge that
   takes byte 2 of the apply frame.
#. The pending set becomes active at the next accepted ``sf_start``.

A write of 1 to ``CONTROL[0]`` while the handshake is busy is remembered, one at
most, and started when it is idle. The shadow set is taken into the transfer
register when the apply starts, not when it is written, so a register written
in between goes out with it. With the ``clk`` domain out of reset the apply
starts at most 6 ``ring_clk`` cycles after the edge that takes byte 2 of the
apply frame (control unit bench, largest of 46,895 applies over random clock
phases, 15,743 of them behind a busy handshake). The host must therefore leave
the shadow set unchanged for 8 ``ring_clk`` cycles after that byte, which allows
one more cycle for each synchronizer of the handshake, or until ``CONTROL[0]``
reads 0. While the ``clk`` domain is in reset a remembered apply waits with the
handshake and ``CONTROL[0]`` stays 1, so only the second rule holds then.

The ring side also re-sends the set of the last host apply by itself when three
conditions hold together:

* a host apply has happened since the last ring reset,
* the handshake is idle and no host apply is remembered,
* ``configured`` reads 0, as it does after a reset of the ``clk`` domain.

The re-apply sends the transfer register as it stands and does not reload it
from the shadow set, so registers written since the last apply stay in the
shadow until the host applies them. After both resets, and after a ring reset,
no set reaches the ``clk`` side until the host applies one, so an unconfigured
block ignores ``sf_start`` and never requests sleep.


Resets
------

Each domain may be reset alone while the other runs. Both clocks must run while
their reset is active. ``ring_clk`` may stop outside a ring reset while
``CONTROL[0]`` reads 0. The ``clk`` domain goes on decoding. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Shadow set
     - Kept
     - Defaults
   * - Pending and active sets
     - Cleared, the active set to zero
     - Kept, decoding goes on with them
   * - ``configured``
     - Cleared, so the ring side re-applies its shadow set
     - Kept
   * - Apply in flight
     - Completes after the release, or is re-done by the re-apply
     - Completes with the values loaded when its request rose. An apply whose
       request has not risen yet is dropped. A partial set is never copied.
   * - Automatic re-apply
     - Takes place if a host apply came before, with the set of the last host
       apply, whatever was written to the shadow since
     - Disabled until the next host apply
   * - Subframe in progress
     - Abandoned, queued and presented grants dropped
     - Not affected
   * - FFT port
     - Words dropped until a subframe opens again
     - Not affected
   * - ``sf_start``
     - Ignored until the re-applied set is pending (section Release timing)
     - Not affected
   * - ``sleep_req``, ``dci_valid``
     - Low
     - Not affected
   * - Ring port
     - Works. ``CONTROL[1]`` reads 0 until the re-apply lands. After a host
       apply, ``CONTROL[0]`` reads 1 while the re-apply waits for the release.
     - ``ring_out_valid`` low, input dropped until the next first byte after
       the release

After a ring reset the registers read their defaults while the block still
decodes with the set it had, so the host must write and apply again. After a
``clk`` reset no host action is needed, and decoding resumes at the first
``sf_start`` after the re-apply.

Release timing
~~~~~~~~~~~~~~

Edges are the rising edges of the domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - At the ports
   * - Reset port falls
     - Outputs take their reset values by the second edge after the reset port
       falls (``sleep_req``, ``dci_valid`` and ``ring_out_valid`` low). A DCI
       word presented when ``rst_n`` falls may still transfer at the first or
       second edge after the fall, and a ring byte may still be forwarded until
       then. Words not taken by then are dropped. ``dci_data``,
       ``ring_out_first`` and ``ring_out_data`` have no meaning while their valid
       is low.
   * - Reset port rises
     - The internal reset is released at the second edge after. Inputs are first
       taken at the third edge after.
   * - ``rst_n`` rises, with a host apply since the last ring reset
     - The re-applied set is pending at the third ``clk`` edge after, so an
       ``sf_start`` taken at that edge is accepted. After a pulse shorter than
       about three ``ring_clk`` cycles the set is pending no later than three
       ``ring_clk`` cycles plus four ``clk`` cycles after ``rst_n`` fell.
   * - ``test_mode`` high
     - The internal reset follows the reset port directly.

Any pulse that meets the minimum width of the ``reset_sync`` reset pin resets
the whole domain, because the internal reset stays active until the second edge
after the release.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - REG write (read-modify-write of the LLR store) against the descrambling
       pass
     - They never overlap. The pass starts only after the last REG write and
       its forwarding register have retired, so it reads the final contents of
       every word.
   * - Two REG writes in a row to one LLR store word
     - The forwarding register gives the second write the result of the first
       in place of the stale macro read, so the bits of both REGs are kept.
   * - FFT write against an estimator or combiner read of the same bank
     - They cannot meet under the FFT rules. Symbols ``s`` and ``s + 1`` use
       different banks, and symbol ``s + 2`` arrives after symbol ``s`` has been
       consumed (specification, section Cycle budgets). The buffer never holds
       off the FFT, so if a sender breaks the spacing the write takes the bank,
       the read is lost and the results of that subframe are undefined.
   * - Estimator against the FFT writes of symbol 0
     - The estimator starts only when symbol 0 is complete.
   * - Pilot table write against combiner read
     - The combiner starts after the last pilot-table write.
   * - Gold sequence
     - One user at a time, in the order CRS, PCFICH, descrambling pass.
   * - LLR store port, front end against decoder
     - The front end owns it from the start of a subframe until ``fe_done`` and
       the decoder from ``fe_done`` until the next subframe starts.
   * - Two de-rate-matchers on the one LLR read port
     - They take the port on alternate cycles. Each soft buffer depends only on
       its own candidate's LLRs and the store is not written during decoding,
       so the turn order changes no result.
   * - Survivor SRAM, pass 2 writes against traceback reads
     - The pair writes the same address in lockstep during pass 2 and reads
       during the traceback. The next pass 2 starts after the traceback ends,
       so they never meet.
   * - ``sf_start`` while a subframe is in progress (before its verdict)
     - The subframe is abandoned. All units restart, ``sleep_req`` is cleared
       and the results not yet taken by the verdict are dropped. The word
       presented, the words already queued and then the held grant, with the
       last-grant flag set, are still delivered, ahead of any word of the new
       subframe. The held grant waits for a free queue word, and the verdict
       takes no passing result of the new subframe until it is queued. Failing
       results are still taken. An abandoned
       subframe therefore sends a prefix of its grants in schedule order, the
       last one flagged, or nothing if no grant had passed.
   * - ``sf_start`` in the cycle of the last result
     - The order is free. Either the verdict completes first and its grant is
       queued, or the subframe is abandoned.
   * - ``sf_start`` while an apply is in flight
     - The set that is pending when ``sf_start`` is accepted becomes active. A
       copy that lands later waits for the following ``sf_start``. A host that
       needs the new set in a given subframe waits for ``CONTROL[0]`` to read 0.
   * - Ring write to the shadow while an apply is pending
     - The write changes the shadow set only. The transfer register holds the
       values it took at the start of the apply until the acknowledge falls, so
       the write goes out with the next apply. A later apply replaces a pending
       set that is still waiting for ``sf_start`` as a whole.
   * - Shadow write in the ``ring_clk`` cycle in which an apply starts
     - The transfer register takes the shadow set as it stood before that
       cycle, so the write goes out with the next apply. This can happen only
       with a remembered request, because the automatic re-apply does not read
       the shadow set.
   * - Apply request while the handshake is busy
     - Remembered, one at most, and started when the handshake is idle with the
       shadow set as it stands then. Further requests merge into it.
   * - Host apply while the automatic re-apply after a ``clk`` reset is in
       flight
     - Remembered like any apply during a busy handshake. The re-applied set
       lands first, and the host's set follows it whole and replaces it as the
       pending set.
   * - Ring frame cut by a reset of one node
     - The node stops forwarding by the second edge after ``ring_rst_n`` falls
       and drops input until the next first byte after the release. Downstream
       nodes see the frame end early and discard it unexecuted when the next
       frame starts. A frame whose byte 2 had already passed its target was
       executed. The host must send a frame again when it comes back short or
       not at all.
   * - Frame cut short by the host
     - Not executed by any node, even if its header returns with done set. The
       host judges a frame by its length.
   * - ``dci_ready`` against a queued grant
     - At an edge with ``dci_valid`` and ``dci_ready`` high, the presented word
       transfers and the output register takes the next queued word at the same
       edge, or drops ``dci_valid`` if the queue is empty. No word is lost or
       repeated, whatever the pattern of ``dci_ready``.
   * - ``rst_n`` with grants queued or presented
     - A word presented when the reset falls may still transfer at the first or
       second edge after the fall. All others are dropped, and ``dci_valid`` is
       low from the second edge after the reset falls.


Three-engine derivative
-----------------------

The derivative ``pdcch3_top`` has the ports, registers, ring protocol, resets
and timing of this description, with these differences:

* The identification register (0x0A) reads 0x49, so that software can tell
  the derivative from release 1.x, which reads 0x48.
* The DCI queue holds four words instead of three.

Grants leave in schedule order with three engines too. The candidate table
fixes which unit decodes each candidate from the configuration and ``N_CCE``
alone, and the verdict takes results in table order, which is schedule order.
An engine that finishes ahead of its turn keeps its result, so ``dci_ready``,
whether high, random or held low, can delay words but never reorder them. For
the same subframe and configuration, both blocks send the same words in the
same order.
