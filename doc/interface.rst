CLI SRS-RSRP engine interface
=============================

The macro ``cli_rsrp`` has a tone input stream and a report output stream on the compute clock ``clk``, an
AHB-Lite slave on the fabric clock ``hclk``, and scan ports. The two clocks are asynchronous. This note gives
what is seen at the ports and registers. The numerics, the report word and the profile entries are defined in the
engine specification (CLI SRS-RSRP engine specification).

Parameter
---------

``LANES`` (L) is the number of correlator lanes, 6, 8 or 12, and reads back in the ID register. It changes only
the cycle counts, never a result.

Ports
-----

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - compute reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion, release synchronous to ``hclk``
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - a tone is offered
   * - ``tone_first``
     - in
     - 1
     - ``clk``
     - the tone is tone 0 of a symbol
   * - ``tone_last``
     - in
     - 1
     - ``clk``
     - the tone is the last of a symbol
   * - ``tone_data``
     - in
     - 32
     - ``clk``
     - I in [31:16], Q in [15:0], two's complement
   * - ``tone_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the tone
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the report
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report word
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write transfer
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has ended
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done, low for wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, holds every synchronized reset inactive
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low in the RTL until the chains are stitched

``tone_ready``, ``rpt_valid`` and ``rpt_data`` come from flops through at most one gate and one buffer.
``tone_ready`` and ``rpt_valid`` are ANDed with the raw ``rst_n`` after their flops. HBURST, HPROT and HMASTLOCK
are not ports, because the slave does not use them.

Port timing budgets, counted from the mean clock arrival at the registers:

=============  ===================  ==========================
interface      input and output     of the period
=============  ===================  ==========================
``tone_*``     360 ps               1017.25 ps
``rpt_*``      510 ps               1017.25 ps
``ahb_*``      1.1 ns               2.5 ns
=============  ===================  ==========================

Tone stream
-----------

A tone transfers at a rising ``clk`` edge where ``tone_valid`` and ``tone_ready`` are both 1. The source holds
a tone and its flags until it transfers, and gaps between tones are allowed. ``tone_first`` marks tone 0 of a
symbol and ``tone_last`` its last tone, and a one-tone symbol carries both. The tone index k counts from 0 at
``tone_first``, and the received tone count T of a symbol is the number of tones stored (1 to 816).

* With an active configuration, a symbol is written into a free residual set. If no set is free when its
  ``tone_first`` would transfer, ``tone_ready`` is 0 until the engine frees one. Inside a symbol ``tone_ready`` is
  1.
* Without an active configuration (none committed since ``rst_n``), ``tone_ready`` is 1 and every tone is
  discarded. A symbol whose ``tone_first`` transferred without an active configuration is discarded whole.
* A tone without ``tone_first`` while no symbol is open is discarded and sets ERRORS[0] (framing).
* ``tone_first`` while a symbol is open discards the open symbol, starts a new one and sets ERRORS[0]. The
  discarded symbol's set stays free.
* Tones past index 815 are discarded and set ERRORS[1] (overrun). The symbol still ends at ``tone_last``, with
  T = 816. Every dropped tone sets the flag again, so a clear during such a symbol may not last.
* ERRORS[0] and ERRORS[1] are set whether or not a configuration is active.
* From release 1.3 on, a ``tone_first`` offered (``tone_valid`` 1) while ``tone_ready`` is 0 because both residual
  sets are in use sets ERRORS[5] (ingress held), once for each such ``clk`` cycle. The low ``tone_ready`` of a
  reset and of the cycle after it never sets the flag, nor does a ``tone_first`` inside a symbol. The flag tells
  software that the engine fell behind the symbol rate and the FFT output buffer upstream backed up.
* After ``rst_n`` rises, the synchronized reset releases at the second or third ``clk`` edge, and ``tone_ready``
  stays 0 through it and for one cycle after it.

A full symbol is measured when the engine reaches it. The resources whose tones run past T are skipped with a
range error (specification, section Schedule).

Report stream
-------------

A report transfers at a rising ``clk`` edge where ``rpt_valid`` and ``rpt_ready`` are both 1. ``rpt_data`` is
stable while ``rpt_valid`` is 1 and ``rpt_ready`` is 0, and carries no meaning while ``rpt_valid`` is 0.
``rpt_valid`` stays 1 until the report transfers, except that ``rst_n`` gates it. Each measured symbol gives one
report per enabled resource, in processing order, and a receiver matches the reports by the symbol tag and the
resource index. Reports queue in a four-entry FIFO. The engine reserves a report's entry before it starts the
resource, and waits while no entry is free.

AHB-Lite slave
--------------

The slave takes a transfer in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ
are present. IDLE and BUSY get a zero-wait OKAY. Only word accesses (``ahb_hsize`` = 3'b010, ``ahb_haddr[1:0]`` =
0) are legal.

An ERROR response takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with
``ahb_hresp`` 1. It is given for:

* a wrong size or a misaligned address
* an unmapped address
* a write to a read-only register
* a write to RES_CFG or COMMIT while a commit is outstanding
* a COMMIT write, an ERRORS write or a profile read (PROFILE_LO or PROFILE_HI) while the compute domain is in reset
* a PROFILE_LO read or an ERRORS write that is still waiting when the compute domain is seen in reset

Other register reads and writes complete with zero wait states. A PROFILE_LO read and an ERRORS write insert wait
states until the ``clk`` side has answered, because the request and the acknowledge each pass a two-flop
synchronizer. A PROFILE_LO read also waits for a ``clk`` cycle without an engine write to the profile SRAM and then
takes about 3 ``clk`` cycles. Once the logic behind the front end has left reset, the wait is at most 7 ``hclk``
cycles for an ERRORS write and 12 for a PROFILE_LO read at the rated clocks. Unused read data bits are 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - address
     - name
     - access
     - reset
   * - 0x000
     - ID
     - RO
     - constant
   * - 0x004
     - COMMIT
     - RW
     - 0 after either reset
   * - 0x008
     - STATUS
     - RO
     - 0 after ``rst_n`` except bit 3, [7:4] 0 while bit 3 is 1
   * - 0x00C
     - ERRORS
     - R/W1C
     - 0 after ``rst_n``, kept through ``hresetn``
   * - 0x010
     - SYMBOLS
     - RO
     - 0 after ``rst_n``, 0 while STATUS[3] is 1
   * - 0x100 + 0x10 r
     - RES_CFG0 (r = 0 to 4)
     - RW
     - 0 after ``hresetn``, kept through ``rst_n``
   * - 0x104 + 0x10 r
     - RES_CFG1
     - RW
     - 0 after ``hresetn``, kept through ``rst_n``
   * - 0x108 + 0x10 r
     - RES_CFG2
     - RW
     - 0 after ``hresetn``, kept through ``rst_n``
   * - 0x400 + 8 e
     - PROFILE_LO (e = 0 to 124)
     - RO
     - not reset
   * - 0x404 + 8 e
     - PROFILE_HI
     - RO
     - 0 after ``hresetn``, kept through ``rst_n``

Every other address is unmapped and gets ERROR, among them 0x10C + 0x10 r, 0x150 to 0x3FC and the entries 125 to
127 (0x7E8 to 0x7FF).

ID (0x000)

=======  =======================================
bits     field
=======  =======================================
[7:0]    LANES
[11:8]   number of resources, 5
[23:12]  0
[31:24]  revision: 0x02 from release 1.3 on (0x01 in releases 1.0 to 1.2)
=======  =======================================

COMMIT (0x004)

=======  ==================================================================================
bits     field
=======  ==================================================================================
write    any data starts a commit of the pending configuration
[0]      read: a commit is outstanding (from the COMMIT write until the acknowledge has fallen)
=======  ==================================================================================

STATUS (0x008)

=======  ====================================================================
bits     field
=======  ====================================================================
[0]      commit outstanding
[1]      a configuration is active
[2]      engine busy: the engine is measuring a symbol. Between two symbols it is 0 for one ``clk`` cycle,
         even when the next symbol is waiting.
[3]      compute domain in reset
[7:4]    configuration tag of the active configuration
=======  ====================================================================

The tag crosses as a Gray code in the same way as SYMBOLS. STATUS[0] is taken on the ``hclk`` side, and STATUS[3]
is the synchronized compute reset.

ERRORS (0x00C)

The flags are sticky and kept on the ``clk`` side. Writing 1 to a bit clears it, and the write completes once the
clear has taken effect on the ``clk`` side. Every write runs the clear handshake, even with zero data, and
completes one ``hclk`` cycle after the acknowledge is seen, so a read that follows the write shows the clear. The
outcome for a flag raised near the clear is given in section Where requests meet.

=======  ====================================================================
bits     field
=======  ====================================================================
[0]      framing
[1]      overrun
[2]      commit rejected
[3]      range, a resource was skipped
[4]      saturation in a measured resource
[5]      ingress held: a ``tone_first`` waited for a free residual set (release 1.3 on; reads 0 in
         releases 1.0 to 1.2, where writing it has no effect)
=======  ====================================================================

SYMBOLS (0x010)

=======  ========================================================================
bits     field
=======  ========================================================================
[15:0]   measured symbols completed since ``rst_n``, mod 2^16
=======  ========================================================================

The count crosses as a Gray code through two synchronizer flops and one more ``hclk`` stage, so a read returns the
old or the new value, never a mix. It reads 0 while the compute domain is in reset (STATUS[3] = 1).

RES_CFG0, RES_CFG1, RES_CFG2 of resource r

=========  =========  ========  ======================================
register   bits       field     legal range at commit
=========  =========  ========  ======================================
RES_CFG0   [9:0]      start     start + M <= 816
RES_CFG0   [25:16]    M         36 to 816, a multiple of 12
RES_CFG0   [31]       enable
RES_CFG1   [4:0]      u         0 to 29
RES_CFG1   [8]        v         0 or 1
RES_CFG1   [19:16]    n_cs      0 to 11
RES_CFG2   [9:0]      offset    0 to 1023
=========  =========  ========  ======================================

Reads return the pending values. Other bits read 0 and ignore writes. The ranges are checked only for enabled
resources and only when a commit is taken.

PROFILE_LO and PROFILE_HI of entry e

=============  ==================================================================
register       data
=============  ==================================================================
PROFILE_LO     entry e, bits [31:0]. The read latches the whole 64-bit entry.
PROFILE_HI     bits [63:32] of the entry latched by the most recent PROFILE_LO read
=============  ==================================================================

PROFILE_HI returns the latch whatever its e, with zero wait states. The latch clears on ``hresetn``, so
PROFILE_HI reads 0 before the first PROFILE_LO read after ``hresetn``, and it keeps its value through ``rst_n``.
A PROFILE_LO read that ends with ERROR leaves the latch unchanged. A profile is read as all its low words, each
followed by its high word.

Programming
~~~~~~~~~~~

Software writes RES_CFG0 to RES_CFG2 of the resources it uses, writes COMMIT, and polls COMMIT or STATUS[0] until
the commit is no longer outstanding. ERRORS[2] then tells whether the commit was rejected, and STATUS[7:4] shows the
new tag after a copy. Reports from the new configuration carry that tag.

A commit is outstanding for about 120 ``clk`` cycles after the request reaches the ``clk`` side, plus the wait for
an engine boundary and the synchronizer delays of the handshake in both directions. A rejected commit is answered
without waiting for a boundary.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - situation
     - outcome
   * - PROFILE_LO read and an engine write to the profile SRAM in the same cycle
     - The engine write goes first. The read waits for a cycle without an engine write and returns the entry as
       the SRAM holds it then, so it may come from either symbol (the order is free). The entry's symbol count
       tells which, within the limit given in the next row.
   * - PROFILE_LO reads while the engine rewrites a resource's 24 tap entries
     - Each entry is whole and correct, but the entries can come from two symbols. The counts tell two writes of
       a resource apart only if fewer than 255 measured symbols and no compute reset lie between them (symbols n
       and n + 256 carry the same count).
   * - COMMIT write while the engine is busy
     - The commit stays outstanding until the engine boundary after the current symbol's last write-back. The
       current symbol ends with the old configuration, and the next symbol to start uses the new one.
   * - a copy and the start of a buffered symbol's processing at about the same time
     - Either may come first (the order is free). The reports' configuration tag tells which configuration
       measured the symbol.
   * - ERRORS write and a flag raised near its clear
     - A flag raised before the ERRORS write's address phase is cleared, and one raised after the write completes
       stays set. Between the two, whether it survives is free. A flag raised in the ``clk`` cycle of the clear
       stays set.
   * - COMMIT or RES_CFG write while a commit is outstanding
     - ERROR. Nothing changes, and the request is not toggled. The commit is outstanding from the COMMIT write's
       own data phase, so a write pipelined behind it also gets ERROR and the pending registers never change while
       the ``clk`` side can read them.
   * - a commit that fails the rule
     - The handshake completes, the active configuration and tag are unchanged, and ERRORS[2] is set.
   * - a third symbol while both sets are in use
     - ``tone_ready`` is 0 at its ``tone_first`` until the engine frees a set. No tone is lost. From release 1.3
       on, ERRORS[5] is set.
   * - ``rpt_ready`` held low
     - The FIFO fills, and the engine waits before its next resource. Then both sets fill and ``tone_ready`` falls.
       No report is lost.
   * - a symbol with no active configuration
     - Accepted (``tone_ready`` 1) and discarded whole, even if the first copy happens during it. It is not
       counted.
   * - a symbol with no enabled resource
     - Measured and counted, with no report.
   * - COMMIT write, ERRORS write or profile read while the compute domain is in reset
     - ERROR. Other register accesses work, and RES_CFG writes change the pending values.
   * - any AHB access while ``hresetn`` is low
     - Not taken. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY, and the master must drive IDLE.
   * - a transfer in the first cycle after ``hresetn`` rises
     - Captured. If the logic behind the front end is still in reset, ``ahb_hreadyout`` is low until it leaves
       reset, and then the transfer completes and takes effect.
   * - a tone or report in the first cycles after ``rst_n`` rises
     - ``tone_ready`` and ``rpt_valid`` stay 0 until the compute domain has left reset. No configuration is active
       then, so tones that follow are discarded until a commit is copied.
   * - ``rst_n`` during a symbol or a report
     - No transfer completes from the edge at which ``rst_n`` falls. The open symbol, both sets and the queued
       reports are dropped. A tone that the source keeps offering through the reset transfers once ``tone_ready``
       rises, and sets ERRORS[0] unless it carries ``tone_first``.
   * - ``rst_n`` during a commit, a profile read or an ERRORS write
     - The ``hclk`` side cancels the commit and ends the waiting read or write with ERROR. No configuration is
       active afterwards. A read or write whose answer is seen before the reset completes with OKAY, so the order
       of the answer and the reset is free.
   * - ``hresetn`` during a commit
     - The commit is cancelled unless the copy has already happened. The active configuration is the old one or
       the committed one, never a mix. For a commit that fails the rule, whether ERRORS[2] is set is free.
   * - ``hresetn`` during a profile read or an ERRORS write
     - The transfer is abandoned and the ``clk`` side cancels the read or clear that has not completed.
   * - ``hresetn`` alone
     - The engine, both streams, the active configuration and the ERRORS flags carry on. The pending
       configuration reads 0 afterwards.
   * - SYMBOLS or STATUS read while the value changes
     - The old or the new value. ERRORS and STATUS[2:1] lag the ``clk`` side by up to three ``hclk`` cycles, and
       the configuration tag and SYMBOLS by up to four.

Resets
------

Both clocks must run during a reset. ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``hresetn`` for
at least 8 ``hclk`` cycles, and the two may overlap in any way. The pending configuration clears about 5 ``hclk``
cycles after ``hresetn`` falls, once the reset has reached the ``clk`` side and returned, so it reads 0 after the
release. The specification derives these lengths and lists
what each reset clears. With ``scan_mode`` high both synchronized resets are held inactive.
