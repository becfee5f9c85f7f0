Imbabura-SIC interface
======================

Imbabura-SIC takes snapshots and user descriptors on its west edge, emits
symbols on its east edge, and is controlled through a register port on its
south edge. Everything but the register port's ``clk_reg`` side runs on
``clk``. This document states what is seen at the ports and registers,
including the outcome wherever two requests meet on one address or
resource. The arithmetic that gives the symbol values is in the
specification.

Cycle numbers in this document count rising edges of the clock named. "At
edge ``e``" means sampled by rising edge ``e``, so an input that is accepted
at edge ``e`` was driven after edge ``e-1``, and an output that is seen at
edge ``e`` was driven by the block after edge ``e-1``.

Ports
-----

A port's budget is the delay outside the block, from the clock edge at the
block's boundary. Every input is driven by ``sg13g2_buf_4``. Outputs drive 10 fF, and 20 fF on the
east edge. The minimum input and output delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 7 14 43

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - 7.142 ns, 50 ns in ``shift``
     - main clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - main reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - 20 ns, 50 ns in ``shift``
     - register-port clock, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     -
     - register-port reset, active low
   * - ``snap_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 2.9 ns
     - a snapshot is offered in this cycle
   * - ``snap_data``
     - in
     - 192
     - ``clk``
     - west
     - input 2.9 ns
     - snapshot word
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 2.9 ns
     - a descriptor beat is offered in this cycle
   * - ``desc_data``
     - in
     - 36
     - ``clk``
     - west
     - input 2.9 ns
     - descriptor beat
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - east
     - output 3.2 ns
     - a symbol is presented in this cycle
   * - ``sym_data``
     - out
     - 40
     - ``clk``
     - east
     - output 3.2 ns
     - symbol word, not defined while ``sym_valid`` is low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - south
     - input 9 ns
     - request level
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - south
     - input 9 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - south
     - input 9 ns
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - south
     - input 9 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - south
     - output 9 ns
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - south
     - output 9 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - input 10 ns in ``shift``
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - input 10 ns in ``shift``
     - shift enable, also opens the clock gates, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``clk_reg``
     - south
     - input 10 ns in ``shift``
     - chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``clk_reg``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``clk_reg``
     - south
     - output 10 ns in ``shift``
     - chain outputs, tied low in the RTL

The scan ports have no budget in ``func``, where ``test_mode`` and
``scan_en`` are held at 0. In ``shift`` both clocks run at 50 ns and the
budget is a fifth of that period on each side.

Data words
----------

Snapshot element ``j`` (0 to 7) occupies ``snap_data[24j+23:24j]``. Its I
component is the upper 12 bits and its Q component the lower 12 bits, both
signed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``desc_data``
     - content
   * - [35:34]
     - user index ``k``
   * - [33:30]
     - field index, 0 to 8 (9 to 15 are invalid)
   * - [29:24]
     - reserved, ignored
   * - [23:12]
     - channel element ``h(field)`` I (signed) in fields 0 to 7, and the
       amplitude ``a`` (unsigned, 8 fractional bits) in field 8
   * - [11:0]
     - channel element ``h(field)`` Q (signed) in fields 0 to 7, and the
       modulation in bits [1:0] of field 8 (0 BPSK, 1 QPSK, 2 16-QAM,
       3 QPSK), with bits [11:2] ignored

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``sym_data``
     - content
   * - [39:38]
     - user index ``k``
   * - [37:30]
     - snapshot index ``t``
   * - [29:28]
     - decision I: 0 for -3, 1 for -1, 2 for +1, 3 for +3
   * - [27:26]
     - decision Q, coded alike, 0 for BPSK
   * - [25:13]
     - soft estimate ``y`` I, signed, 9 fractional bits
   * - [12:0]
     - soft estimate ``y`` Q, signed, 9 fractional bits

Windows and snapshots
---------------------

The block is idle until ``CTRL.ENABLE`` is set. A snapshot is accepted at
edge ``e`` when ``snap_valid`` is high, ``ENABLE`` is 1 and the main domain
is out of reset, and either it is the first snapshot since ``ENABLE`` was
set or the previous accepted snapshot was at an edge at or before
``e - 80``. A snapshot offered sooner is dropped and sets
``STATUS.SNAP_OVERRUN``. While ``ENABLE`` is 0 a snapshot is ignored and
sets nothing.

Windows are numbered from 0 at each setting of ``ENABLE``. Window ``w``
consists of accepted snapshots ``256w`` to ``256w + 255``, numbered
``n = 0..255`` within the window, and its boundary ``T`` is the edge at
which its snapshot 255 is accepted.

Descriptors
-----------

A descriptor is nine beats, fields 0 to 8 of one user in order. A beat is
accepted at an edge where ``desc_valid`` is high, ``ENABLE`` is 1 and the
main domain is out of reset, and the beats need not be on consecutive
edges. Beats go to one staging register:

* Field 0 starts a descriptor for its user and discards any staged beats.
  If fields were staged, ``STATUS.DESC_PARTIAL`` is set.
* Fields 1 to 7 are staged when they are the next field of the staged
  user. Otherwise the staged beats and this beat are discarded, and
  ``STATUS.DESC_PARTIAL`` is set.
* Field 8 commits the descriptor with its valid bit when fields 0 to 7 of
  the same user are staged. Otherwise it is discarded with the staged beats
  and ``STATUS.DESC_PARTIAL`` is set.
* Fields 9 to 15 are discarded with the staged beats and set
  ``STATUS.DESC_PARTIAL``.

The descriptor period of window ``w`` starts at the edge at which ``ENABLE``
is set (``w = 0``) or at the edge after the boundary of window ``w-1``, and
ends with the boundary of window ``w`` inclusive. A descriptor belongs to
the window in whose period its field 8 is accepted. A later descriptor of
the same user in the same period replaces the earlier one. A window starts
with no valid descriptor, so a user of an earlier window is never served.

Symbols
-------

The users of window ``w`` that have a valid descriptor are served in
index order, the ``i``-th of them in slot ``i`` (``i = 0..3``). The symbol
of snapshot ``t`` in slot ``i`` is presented at edge

    ``T + 384 + 2816 i + 8 t``

and ``sym_valid`` is low at every other edge. The first-symbol offset is
therefore 384 cycles for every window, whatever the data and the number of
users, and the last symbol of a window with four users is at ``T + 10872``.
A window without users emits nothing. Windows are at least 20,480 cycles
apart, so the symbols of two windows never overlap.

Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``:

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The block takes the request at the first ``clk_reg`` edge that samples
   ``reg_req`` high while the port is idle. The port is idle when the
   previous access is complete in both domains and neither reset is seen
   asserted.
3. The ``clk`` side executes the access once, at one ``clk`` edge, its
   execution edge.
4. ``reg_ack`` rises with ``reg_rdata`` loaded, and stays high until the
   first ``clk_reg`` edge that samples ``reg_req`` low.
5. The master lowers ``reg_req`` after it has seen ``reg_ack`` high, and may
   raise it again for the next access once ``reg_ack`` has fallen.

The block's timing, counted from the ``clk_reg`` edge ``r`` that
takes the request, is:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - when
   * - execution edge
     - a ``clk`` edge after ``r``, at most 4 ``clk`` cycles after it
   * - ``reg_ack`` rises
     - at a ``clk_reg`` edge, at most 6 ``clk_reg`` cycles after ``r``
   * - ``reg_ack`` falls
     - at the first ``clk_reg`` edge that samples ``reg_req`` low
   * - port idle again
     - at most 4 ``clk_reg`` cycles after ``reg_ack`` rises

``reg_ack`` never rises without a taken request, so an access is
acknowledged at most once and executed once. A read returns the register
as it stands just before its execution edge, that is, with every event
accepted at an earlier edge. A write changes the register at its execution
edge, and inputs accepted at that same edge still see the old value.
``reg_rdata`` changes only at an edge at which ``reg_ack`` rises, or when
``rst_reg_n`` asserts, and is not defined after a write.

Registers
---------

Every register is 32 bits wide and reads 0 in the bits that are not
listed. Addresses are fully decoded, so an address that is not in the
table (including 0x01 to 0x03 and every other unaligned address) reads 0
and ignores writes. Reads have no side effects. Writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 13 53

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0010
     - [0] ``ENABLE``, [5:4] ``LOAD_SEL`` (loading select)
   * - 0x04
     - ``STATUS``
     - R/W1C
     - 0x0000_0000
     - [0] ``SNAP_OVERRUN``, [1] ``DESC_PARTIAL``, [2] ``DOWNDATE_GUARD``,
       [3] ``WEIGHT_ZERO``
   * - 0x08
     - ``UPDATE_CYCLES``
     - RO
     - 0x0000_0000
     - [7:0] longest inverse update loop since reset, from the first read
       of a pass to the first cycle in which the next pass on its context
       can read, in ``clk`` cycles, saturating at 255
   * - 0x0C
     - ``WINDOWS``
     - RO
     - 0x0000_0000
     - [15:0] completed windows since reset, modulo 2^16
   * - 0x10
     - ``INFO``
     - RO
     - 0x0180_0002
     - [3:0] ``LANES`` (2), [25:16] first-symbol offset (384)

``CTRL.ENABLE`` is set by a write of 1 while it is 0. Setting it starts
window 0 with empty descriptor banks and no staged beats, and the first
snapshot after it is always accepted. A write of 1 while it is 1 changes
nothing. Clearing it stops capture, processing and symbols: from the edge
after the execution edge no snapshot or descriptor beat is accepted, the
windows in progress are dropped with their descriptors and staged beats,
and no symbol is presented at or after the second edge after the execution
edge. A symbol due at the edge after the execution edge may still be
presented. A symbol of a dropped window is never presented, also when
``ENABLE`` is set again shortly after. Dropping a window sets no status bit.

``CTRL.LOAD_SEL`` takes the written value only when ``ENABLE`` is 0 before
the write, that is, by a write while disabled or by the write that sets
``ENABLE``. A write while ``ENABLE`` is 1, including one that clears it,
leaves ``LOAD_SEL`` unchanged.

The ``STATUS`` bits are sticky and are cleared by writing 1 to them. They
are set as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bit
     - set by
   * - ``SNAP_OVERRUN``
     - a snapshot dropped for coming sooner than 80 cycles, no later than
       the second edge after the edge at which it is offered
   * - ``DESC_PARTIAL``
     - a beat that is discarded or discards staged beats, no later than the
       second edge after the edge at which it is offered
   * - ``DOWNDATE_GUARD``
     - a guarded downdate after slot ``i``, after the last symbol of slot
       ``i`` and no later than the first symbol edge of slot ``i+1``
   * - ``WEIGHT_ZERO``
     - a weights pass with ``s <= 0`` for slot ``i``, after ``T`` for slot 0
       and after the last symbol of slot ``i-1`` otherwise, and no later
       than the first symbol edge of slot ``i``

``WINDOWS`` counts a window when its processing is complete: at the edge
after its last symbol, or at ``T + 384`` for a window without users. A
window dropped by clearing ``ENABLE`` or by ``rst_n`` is not counted.
``UPDATE_CYCLES`` keeps the largest loop of any pass, build or cancellation,
since the main reset, and clearing ``ENABLE`` does not reset it.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - snapshot 255 and a descriptor's field 8 at the boundary edge ``T``
     - both are accepted, and the descriptor belongs to the window that
       ends at ``T``
   * - field 8 at edge ``T + 1``
     - belongs to the next window
   * - beats of one descriptor on both sides of ``T``
     - the staging register is kept across the boundary, and the descriptor
       belongs to the window in whose period field 8 is accepted
   * - descriptor after ``ENABLE`` is set, before the first snapshot
     - belongs to window 0
   * - a write to ``CTRL`` and a snapshot or beat at its execution edge
     - the input sees the old ``CTRL``, so a snapshot at the edge that sets
       ``ENABLE`` is ignored, and one at the edge that clears it is accepted
       and then dropped with its window
   * - a read of ``STATUS`` and a new event
     - the read shows the event if the bit was set before its execution
       edge, and otherwise returns the value without it. Between the event's
       input edge and the edge at which the bit is set, either can happen.
   * - a write of 1 to a ``STATUS`` bit, executed at the edge at which an
       event of that bit is offered or later, up to the edge at which the
       bit is set
     - the event wins and the bit stays set
   * - a write of 1 to one ``STATUS`` bit and an event of another bit at
       the execution edge
     - the first bit is cleared and the other is set
   * - a read of ``WINDOWS`` or ``UPDATE_CYCLES`` at the edge at which it
       changes
     - the read returns the old value
   * - a write that clears ``ENABLE``, executed at the edge at which a
       window is counted
     - the window is counted or not, either can happen
   * - two descriptors of one user in one period
     - the later one is used
   * - the processed window's symbols and the next window's capture
     - independent, and never stall each other

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. No flop of the ``clk_reg`` side is cleared
by ``rst_n``. That side sees ``rst_n`` through a two-flop synchronizer that
acts on ``clk_reg`` edges, takes the acknowledge level through three flops,
one more than the reset, and takes it and new requests only while the
reset is not seen. ``reg_ack`` is cleared only by ``rst_reg_n``, so it
changes only on ``clk_reg`` edges, and once high it stays high until
``reg_req`` is sampled low, also across ``rst_n``.

Either reset must stay low for at least two ``clk_reg`` periods (40 ns at
50 MHz), so that the other domain samples it. A shorter ``rst_n`` pulse can be
missed by the ``clk_reg`` side, and a write acknowledged with its data from
before the reset is then executed again after the release.

While ``rst_n`` is low no snapshot or descriptor beat is accepted, and no
symbol is presented (``sym_valid`` is low at every edge that samples
``rst_n`` low). ``reg_ack`` can still rise at the first or second
``clk_reg`` edge after ``rst_n`` falls, and then only for an access that
the ``clk`` side executed before the reset. It does not rise at a later
edge while ``rst_n`` is low. When ``rst_n`` rises, every register of the
``clk`` domain is at its reset value, ``ENABLE`` is 0 and all windows have
ended. ``rst_reg_n`` alone affects only the ``clk_reg`` side of the
register port and the access in flight. Capture, processing, symbols and
the registers go on unchanged.

The phases of an access, and the outcome when one reset alone asserts in
each, are:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - phase when the reset asserts
     - ``rst_n`` alone
     - ``rst_reg_n`` alone
   * - request not yet taken
     - taken at the latest once ``rst_n`` is seen released, executed after
       ``rst_n`` rises, against the reset state, and acknowledged
     - the master's own reset ends the access, and nothing is executed
   * - taken at ``clk_reg`` edge ``r``, before the first ``clk`` edge after
       ``r``
     - executed after ``rst_n`` rises, against the reset state, and
       acknowledged
     - dropped, not executed
   * - from the first ``clk`` edge after ``r`` until the execution edge
     - executed after ``rst_n`` rises, against the reset state, and
       acknowledged
     - executed once, not acknowledged
   * - after the execution edge, before ``reg_ack`` rises
     - if ``reg_ack`` rises at the first or second ``clk_reg`` edge after
       ``rst_n`` falls, acknowledged with the data from before the reset,
       and the reset undoes a write. Otherwise executed again after
       ``rst_n`` rises, against the reset state, and acknowledged once with
       the data of that execution. Which one happens depends on the phase
       of the acknowledge in its synchronizer.
     - executed once, not acknowledged
   * - ``reg_ack`` high
     - ``reg_ack`` stays high until ``reg_req`` is sampled low, with the
       read data from before the reset, and the reset undoes a write
     - ``reg_ack`` falls with the reset, and the access stays executed
   * - ``reg_ack`` fallen, port not yet idle
     - nothing is pending
     - nothing is pending

Where an access is executed after ``rst_n`` rises, the registers after it
are as if it had been executed once, after the reset. If ``rst_n`` falls
less than one ``clk_reg`` cycle after the edge ``r`` that takes the
request, the acknowledge synchronizer has not yet sampled the acknowledge
level, so the access is always executed after the release.

An access may start in the first cycle after either reset:

* After ``rst_n`` rises, a pending or new request is taken at most 3
  ``clk_reg`` cycles later, and ``reg_ack`` rises at most 10 ``clk_reg``
  cycles after ``rst_n`` rises.
* After ``rst_reg_n`` rises, a request is taken at most 3 ``clk_reg`` cycles
  later, with the timing of the register port from then on.

A request from a master whose own reset has ended is never lost, and
needs no wait beyond holding ``reg_req`` until ``reg_ack`` rises.
