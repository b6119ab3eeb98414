Barcoo-RSD interface
====================

This document gives what you see at the ports and registers of
``barcoo_rsd``: the port list, the register map, the behaviour of each reset
and the outcome wherever two requests meet on one register or resource. The
decoding function, the framing and the latency are in :doc:`spec`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period
     - Domain
   * - ``clk``
     - ``core_clk``
     - 889 ps
     - every port except ``axi_*``
   * - ``axi_aclk``
     - ``axi_clk``
     - 1778 ps
     - ``axi_*``

The chip's clock controller divides ``axi_aclk`` from the core clock, so the
two are synchronous and their rising edges are aligned. Every AXI edge is
also a core edge. The block has no asynchronous input and no synchronizer.
The skew between ``clk`` and ``axi_aclk`` at the block's pins must stay within
20 ps (see :doc:`integration`).

Ports
-----

Every output is driven directly by a register of its own clock, and no input
reaches an output through logic alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs; ignored in functional mode
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs; no meaning in functional mode
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_start``
     - in
     - 1
     - first beat of a codeword
   * - ``in_hard``
     - in
     - 32
     - hard decisions, lane k in bits 8k+7 to 8k
   * - ``in_rel``
     - in
     - 16
     - reliabilities, lane k in bits 4k+3 to 4k; 0 is least reliable
   * - ``in_weak``
     - in
     - 12
     - weakest-bit index, lane k in bits 3k+2 to 3k
   * - ``out_valid``
     - out
     - 1
     - beat valid
   * - ``out_start``
     - out
     - 1
     - first beat of a codeword
   * - ``out_data``
     - out
     - 32
     - decoded symbols, lane k in bits 8k+7 to 8k
   * - ``out_fail``
     - out
     - 1
     - decoding failure or protocol error
   * - ``out_corrections``
     - out
     - 4
     - number of changed positions of the winner
   * - ``out_winner``
     - out
     - 3
     - flip mask (test vector) of the winner
   * - ``axi_aclk``
     - in
     - 1
     - AXI clock
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, synchronous to ``axi_aclk``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4-Lite slave, 8-bit byte address, 32-bit data

Lane 0 carries the earliest symbol of a beat. The stream has no
back-pressure: the block takes a beat whenever it samples ``in_valid`` high.

Register map
------------

Addresses are byte addresses, and bits 1 to 0 of an address are ignored.
Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - AXI
     - 0x52534431
     - identification ("RSD1")
   * - 0x04
     - CONTROL
     - RW
     - AXI
     - 0
     - bit 0 BYPASS, bit 1 HARD_ONLY
   * - 0x08
     - STATUS
     - RO
     - AXI
     - see fields
     - bit 0 CORE_RESET (the core domain is in reset), bits 9 to 8 the
       number of key-equation engines that the block was built with (1 or 2)
   * - 0x10
     - CODEWORDS
     - RO
     - core
     - 0
     - codewords output
   * - 0x14
     - CORRECTED
     - RO
     - core
     - 0
     - codewords output with ``out_fail`` low and ``out_corrections``
       non-zero
   * - 0x18
     - FAILED
     - RO
     - core
     - 0
     - codewords output with ``out_fail`` high
   * - 0x1C
     - PROTOCOL
     - RO
     - core
     - 0
     - codewords output with a protocol error
   * - 0x20
     - DROPPED
     - RO
     - core
     - 0
     - beats sampled with ``in_valid`` high that belong to no codeword
   * - 0x24
     - CLEAR
     - WO
     - core
     - 
     - writing 1 to bit n clears the counter at 0x10 + 4n (n = 0 to 4);
       reads return 0

The counters are 32 bits wide and wrap. The four output counters count at the
core edge that raises ``out_start``, and DROPPED at the edge that samples the
stray beat. CONTROL and CLEAR take bits 7 to 0 only where ``axi_wstrb[0]`` is
set.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - read or write of a mapped register
     - OKAY
   * - write to a read-only register (a counter only while the core domain
       is out of reset)
     - OKAY, no effect
   * - read or write of an unmapped address
     - SLVERR, read data 0, no effect
   * - read or write of a core-domain register while the core domain is in
       reset
     - SLVERR, read data 0, no effect

AXI4-Lite handshakes
~~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. ``axi_awready`` and
``axi_wready`` are high while the slave holds no write address or no write
data, and no write response is waiting. The address and data can arrive in
either order or together. The write takes effect at the edge of the later
of its address and data handshakes, and ``axi_bvalid`` rises at that edge.
``axi_arready`` is high while no read response is waiting. The read data is
taken at the edge of the address handshake, from the register values of that
cycle, and ``axi_rvalid`` rises at the same edge.

Configuration and codewords
---------------------------

The core samples CONTROL when it accepts a codeword's start, and the mode
holds for that codeword. A write to CONTROL that takes effect at the same
edge as a start leaves that codeword in the old mode, and every later start
gets the new one.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write of one register, the write taking effect at the
       edge of the read's address handshake
     - the read returns the old value
   * - AXI read handshake after the write has taken effect
     - the read returns the new value
   * - CLEAR meeting a counter increment
     - the clear acts at the first core edge after the CLEAR write takes
       effect, and lasts exactly one core cycle. An event that would count
       at that same core edge is lost, and the counter reads 0. An event at
       the next core edge counts, and the counter reads 1.
   * - read of a counter
     - the value that the counter held in the core cycle before the read's
       address handshake edge
   * - start meeting the end of a core reset
     - a start sampled at the first edge that samples ``rst_n`` high is
       accepted
   * - AXI access to a core-domain register meeting a core reset
     - a read whose address handshake, or a write that takes effect, at an
       edge that samples ``rst_n`` low is answered with SLVERR and
       STATUS.CORE_RESET reads 1; at the first edge that samples ``rst_n``
       high it is answered normally with the reset values
   * - CONTROL write meeting a start
     - see Configuration and codewords

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both
are active low and synchronous to their own clock. A domain is in reset from
the first edge that samples its reset low until the first edge that samples
it high, and at that edge it works normally again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Input beats are dropped and not counted. ``out_*`` are low from the
       first edge that samples ``rst_n`` low, and every codeword in flight
       is discarded: none of its beats leaves after the reset ends. The
       counters clear. AXI accesses to core-domain registers complete with
       SLVERR. The AXI domain, including CONTROL, works normally.
   * - ``axi_aresetn`` low
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
       ``axi_rvalid`` are low from the first edge that samples
       ``axi_aresetn`` low, and an access in progress is abandoned. CONTROL
       returns to 0 at the first edge that samples ``axi_aresetn`` low, so
       a start at that edge keeps the old mode and every later start gets 0.
       The core domain decodes on, and its counters keep their values.
   * - both low
     - both effects

After ``axi_aresetn`` is sampled high, ``axi_awready``, ``axi_wready`` and
``axi_arready`` are high in the next AXI cycle, so an access in the first
cycle after the reset is taken at once.

Scan
----

In scan shift, ``scan_en`` is high and the chip's clock controller drives
``clk`` and ``axi_aclk`` with one 200 MHz test clock. The twelve chains run
from ``scan_in[n]`` to ``scan_out[n]``. Their lengths and order are in the
flow's scan report.

``scan_en`` is sampled only at rising edges of ``clk`` and ``axi_aclk``, by
the scan flops and by the clock gates' enable latches. It must meet setup and
hold at those edges, and between them it may change freely without effect.
