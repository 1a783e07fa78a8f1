=======================================
sweetgale-lzs interface specification
=======================================

1 Device
========

sweetgale-lzs decompresses LZS frames for 256 contexts. A frame enters on
the ingress port with its context number, is decoded against that context's
2 KB history, and leaves on the egress port. Frames leave in the order in
which they arrived, whatever their context. The chip keeps the history
images in an external synchronous SRAM on the history bus. A host controls
the chip and reads its counters and sensor through an SPI slave.

A signal whose name ends in ``_n`` is low-active. On the ingress and egress
ports a transfer takes place at a rising edge of the port's clock at which
valid and ready are both high. Timing at the pins is given by the port
budgets of the `specification <spec.rst>`_, section 9, and the clocks by its
section 7. A frame byte count always includes the header.

2 Pins
======

The pins are listed by side in the four tables below. The order within a
side is set by the floorplan. A clock of "async" means that the pin is
sampled through a synchronizer or acts asynchronously.

The north side carries the history bus data and controls.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Pin
     - Pads
     - Dir
     - Clock
     - Function
   * - hs_clk
     - 1
     - out
     -
     - history bus clock, clk_bus forwarded (57.6 MHz)
   * - hs_data[15:0]
     - 16
     - inout
     - hs_clk
     - history bus data, driven by the chip only in write cycles
   * - hs_ce_n
     - 1
     - out
     - hs_clk
     - SRAM chip enable
   * - hs_we_n
     - 1
     - out
     - hs_clk
     - SRAM write enable
   * - hs_oe_n
     - 1
     - out
     - hs_clk
     - SRAM output enable
   * - VDD, VSS
     - 2
     - supply
     -
     - core supply pair
   * - IOVDD, IOVSS
     - 2
     - supply
     -
     - I/O supply pair

The east side carries the history bus address.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Pin
     - Pads
     - Dir
     - Clock
     - Function
   * - hs_addr[17:0]
     - 18
     - out
     - hs_clk
     - SRAM word address, {context[7:0], word[9:0]}
   * - VDD, VSS
     - 2
     - supply
     -
     - core supply pair, at the south end
   * - IOVDD, IOVSS
     - 2
     - supply
     -
     - I/O supply pair, at the south end

The west side carries ingress at its north part, then SPI, the core clock,
reset, the test controls and the interrupt.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Pin
     - Pads
     - Dir
     - Clock
     - Function
   * - ig_clk
     - 1
     - in
     -
     - ingress clock, 57.6 MHz at most
   * - ig_data[7:0]
     - 8
     - in
     - ig_clk
     - ingress byte, scan_in[7:0] in test mode
   * - ig_valid
     - 1
     - in
     - ig_clk
     - ingress byte valid
   * - ig_sof
     - 1
     - in
     - ig_clk
     - first byte of a frame
   * - ig_eof
     - 1
     - in
     - ig_clk
     - last byte of a frame
   * - ig_ready
     - 1
     - out
     - ig_clk
     - chip takes a byte, from a register
   * - VDD, VSS
     - 2
     - supply
     -
     - core supply pair
   * - spi_sck
     - 1
     - in
     -
     - SPI clock, 10 MHz at most
   * - spi_cs_n
     - 1
     - in
     - spi_sck
     - SPI select
   * - spi_mosi
     - 1
     - in
     - spi_sck
     - SPI data to the chip
   * - spi_miso
     - 1
     - out
     - spi_sck
     - SPI data from the chip
   * - clk_core
     - 1
     - in
     -
     - core clock, 115.2 MHz
   * - rst_n
     - 1
     - in
     - async
     - chip reset
   * - test_mode
     - 1
     - in
     - static
     - test mode select
   * - scan_en
     - 1
     - in
     - clk_core
     - scan shift enable
   * - irq
     - 1
     - out
     - async
     - interrupt, high active, level

The south side carries egress, two I/O supply pairs and the sensor's analog
pins at its east end.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Pin
     - Pads
     - Dir
     - Clock
     - Function
   * - eg_clk
     - 1
     - out
     -
     - egress clock, clk_bus forwarded (57.6 MHz)
   * - eg_data[7:0]
     - 8
     - out
     - eg_clk
     - egress byte, scan_out[7:0] in test mode
   * - eg_valid
     - 1
     - out
     - eg_clk
     - egress byte valid
   * - eg_sof
     - 1
     - out
     - eg_clk
     - context byte, first of a frame
   * - eg_eof
     - 1
     - out
     - eg_clk
     - status byte, last of a frame
   * - eg_ready
     - 1
     - in
     - eg_clk
     - receiver takes a byte
   * - VDD, VSS
     - 2
     - supply
     -
     - core supply pair
   * - IOVDD, IOVSS
     - 4
     - supply
     -
     - two I/O supply pairs
   * - sens_aout
     - 1
     - analog
     -
     - sensor observe output
   * - sens_avdd, sens_avss
     - 2
     - analog
     -
     - sensor supply

3 Frame formats
===============

3.1 Ingress frame
-----------------

An ingress frame holds 1 to 2,040 bytes, so the largest frame is 2,040 bytes
with its header. Its layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Content
   * - 0
     - context number, 0 to 255
   * - 1
     - flags, bit 0 clears the context's history before the payload, bits 7
       to 1 are ignored
   * - 2 onwards
     - LZS payload (section 3.2)

3.2 LZS payload
---------------

The payload is the compressed data of RFC 1974 "PPP Stac LZS Compression
Protocol", section 2.5.5 (Compressed Data), read as one bit stream starting
with bit 7 of byte 2. Its tokens are listed below, bits in the order in which
they are read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Token
   * - 0 bbbbbbbb
     - literal byte b
   * - 1 1 ooooooo L
     - copy, offset 1 to 127, length L
   * - 1 0 ooooooooooo L
     - copy, offset 1 to 2,047, length L
   * - 1 1 0000000
     - end marker

An offset of 1 names the byte decoded last. A copy whose offset is smaller
than its length repeats bytes that the copy itself produces. An 11-bit offset
below 128 is accepted. The length code L is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code
     - Length
   * - 00, 01, 10
     - 2, 3, 4
   * - 1100, 1101, 1110
     - 5, 6, 7
   * - 1111 xxxx, xxxx below 1111
     - 8 + xxxx
   * - 1111 followed by n further 1111 nibbles and a nibble xxxx below 1111
     - 8 + 15n + xxxx

The history of a context is the last 2,048 bytes decoded for it, carried from
frame to frame. It starts empty after rst_n and after a frame with flag bit 0.
Bits after the end marker up to the end of the frame are ignored.

3.3 Egress frame
----------------

An egress frame is 2 to 2,050 bytes long. Its layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Content
   * - 0 (eg_sof)
     - context number of the ingress frame
   * - 1 to n
     - decoded bytes, n from 0 to 2,048
   * - n + 1 (eg_eof)
     - status byte

The status byte holds the bits listed below. Both error bits may be set.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - decode error, the decode stopped early (section 10)
   * - 1
     - length error, the ingress frame was cut or was longer than 2,040
       bytes (section 10)
   * - 7 to 2
     - zero

4 Ingress port
==============

A byte is taken at a rising ig_clk edge at which ig_valid and ig_ready are
both high. ig_sof marks the first byte of a frame and ig_eof the last, and a
one-byte frame has both. ig_sof and ig_eof are read only with a transfer.
ig_ready comes from a register and does not depend on ig_valid in the same
cycle. It may fall before any byte, inside a frame as well as between frames.
The source may change ig_valid and the byte while ig_ready is low, because
nothing is taken then. With room in the chip a byte is taken in every
ig_clk cycle.

ig_ready is low while the ingress domain is in reset, including during a
core reset, and whenever the ingress buffer or the frame queue could not take
the next byte. A byte taken waits in the port's byte queue, which holds two
bytes, until it is stored. While eight frames hold queue entries (section
11), the port takes at most two more bytes, starting with the first byte of a
ninth frame. They wait in the byte queue, neither stored nor reported to the
core, until an entry frees, and ig_ready stays low while both wait. Bytes
taken outside a frame, that is after a frame has closed and before the next
ig_sof, are discarded without trace. ig_clk may stop while rst_n is high
(section 10). After rst_n rises or a core reset ends, the ingress domain
stays in reset, with ig_ready low, until ig_clk has run.

5 Egress port
=============

A byte leaves at a rising eg_clk edge at which eg_valid and eg_ready are both
high. eg_sof marks the context byte and eg_eof the status byte. Once eg_valid
is high, eg_valid, eg_data, eg_sof and eg_eof hold until the transfer, except
at a reset of the egress domain or of the chip. eg_ready may change in any
cycle, and no byte is lost or sent twice. The chip sends at most one byte per
eg_clk cycle. eg_ready passes through one multiplexer level to the output
registers, because a byte moves at every edge at which eg_valid and eg_ready
are both high.

Frames leave in arrival order. A frame's context byte can leave as soon as
its two header bytes have been taken and the frame is the oldest one not yet
delivered, before its first decoded byte exists. Decoded bytes leave as they reach the reorder buffer, so gaps inside
a frame occur whenever decode runs behind egress, for example while the
frame waits for its fill or for a copy unit.

A frame that is cut by a core or egress reset (section 12) ends without its
status byte. The receiver recognizes it by an eg_sof that follows it with no
eg_eof in between. eg_valid is low while the egress domain is in reset, and
eg_data, eg_sof and eg_eof are reset low with it.

6 History bus
=============

6.1 Bus cycles
--------------

The history bus connects one synchronous SRAM of 256 x 1,024 words of 16
bits. The chip launches hs_addr, hs_ce_n, hs_we_n, hs_oe_n and write data on
a clk_bus edge, and the SRAM samples them at the next rising hs_clk edge. A
bus cycle is the period between those two edges. The cycle types are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Cycle
     - hs_ce_n
     - hs_we_n
     - hs_oe_n
     - hs_data
   * - idle
     - 1
     - 1
     - 1
     - not driven
   * - write
     - 0
     - 0
     - 1
     - driven by the chip with the word for hs_addr
   * - read
     - 0
     - 1
     - 0
     - driven by the SRAM with the data of the previous read, if any
   * - read data
     - 1
     - 1
     - 0
     - driven by the SRAM with the data of the last read

For a read sampled at hs_clk edge j, the SRAM drives hs_data from 1.5 ns to
8.5 ns after edge j until edge j + 1, and the chip captures it on the
clk_bus edge after edge j. Read data for an address launched on clk_bus edge
k is therefore captured at clk_bus edge k + 2. hs_oe_n is low from the first
read of a burst to the read data cycle after its last read. The chip leaves
at least one idle cycle between its last write and a read, and at least one
idle cycle after a read data cycle before it writes. hs_addr carries no
meaning in idle and read data cycles.

6.2 Image layout
----------------

The image of context c fills words {c, 0} to {c, 1,023}. Image byte i is the
history byte decoded 2,048 - i bytes before the next one, so byte 2,047 is
the newest. The layout of a word is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - hs_data[15:8]
     - hs_data[7:0]
   * - 0
     - count, or the full mark (below)
     - count, or image byte 1 (below)
   * - w, 1 to 1,023
     - image byte 2w
     - image byte 2w + 1

Word 0 records how many of the image's bytes are valid history. Below 2,047
valid bytes no offset reaches image bytes 0 and 1, so the whole word holds
the count. From 2,047 valid bytes on, an offset of 2,047 reaches image byte
1, so only image byte 0 is marked and image byte 1 keeps its history byte.
The coding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Valid bytes at the spill
     - hs_data[15:8] of word 0
     - hs_data[7:0] of word 0
   * - 0 to 2,046
     - count bits 15 to 8 (8'h00 to 8'h07)
     - count bits 7 to 0
   * - 2,047 or 2,048
     - 8'h80
     - image byte 1

A fill takes word 0 as a full history of 2,048 bytes when bit 15 is set or
the word's value is 2,048 or more, and otherwise takes bits 10 to 0 as the
count. After a fill of a full history, a copy of offset 2,047 as the first
byte of a frame therefore reads the true history byte.

6.3 Spill and fill
------------------

A frame whose context is not resident takes a slot (section 11). If that
slot holds a context, the spill writes words 0 to 1,023 of the old context
in ascending order, one per bus cycle without gaps. If the new context's
image was written since rst_n and the frame does not carry flag bit 0, the
fill then reads words 0 to 1,023 of the new context in the same way. A miss
therefore uses the bus for 1,024, 2,048 or no cycles. The chip never reads an
image that it has not written since rst_n. Outside spills and fills the bus
is idle.

7 SPI
=====

7.1 Transfer
------------

The SPI slave works in mode 0 (spi_sck low at rest, data sampled on the
rising edge and changed on the falling edge), most significant bit first,
with 32 bits per transfer and spi_cs_n low throughout. The fields of a
transfer are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - spi_mosi
     - spi_miso
   * - 31
     - 1 write, 0 read
     - 0
   * - 30 to 24
     - register address
     - 0
   * - 23 to 16
     - ignored
     - 0
   * - 15 to 0
     - write data, ignored for a read
     - read data for a read, 0 for a write

spi_miso is 0 while spi_cs_n is high. A read returns the register's value at
a moment between the 8th and the 16th rising spi_sck edge, as one 16-bit
value. A write takes effect within 8 clk_core cycles after the 32nd rising
spi_sck edge. A transfer that ends with fewer than 32 rising edges is
ignored, and edges after the 32nd are ignored. Every transfer starts from bit
31 at the first rising edge after spi_cs_n falls.

The host keeps to the timing listed below, in addition to the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Requirement
     - Value
   * - spi_sck period
     - at least 100 ns
   * - spi_cs_n falling to the first rising spi_sck edge
     - at least 50 ns
   * - last rising spi_sck edge to spi_cs_n rising
     - at least 50 ns
   * - spi_cs_n high between transfers
     - at least 100 ns
   * - spi_sck level while spi_cs_n changes
     - low

7.2 Register map
----------------

The registers are 16 bits wide and listed below. R registers ignore writes.
In an R/W1C register, writing 1 clears a bit and writing 0 leaves it. Bits
not named read 0 and ignore writes. Addresses 0x0B to 0x7F read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 16 40

   * - Addr
     - Name
     - Access
     - Reset
     - Cleared by
     - Content
   * - 0x00
     - ID
     - R
     - 0x5303
     -
     - 16'h5300 or'ed with ``COPY_UNITS`` (3)
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - rst_n
     - bit 0 ingress reset, bit 1 core reset, bit 2 egress reset, bit 3
       sensor enable
   * - 0x02
     - STATUS
     - R
     - 0x0009
     -
     - bit 0 ingress in reset, bit 1 core in reset, bit 2 egress in reset,
       bit 3 idle. Bit 0 reads 1 after rst_n rises until ig_clk has run and
       the ingress domain has left reset.
   * - 0x03
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - rst_n
     - bit 0 decode error, bit 1 length error, bit 2 sensor result ready
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - rst_n
     - enables for the bits of IRQ_STATUS
   * - 0x05
     - FRAMES_IN
     - R
     - 0x0000
     - rst_n, core reset
     - frames that reached the core
   * - 0x06
     - FRAMES_OUT
     - R
     - 0x0000
     - rst_n, core reset
     - frames delivered to the egress port
   * - 0x07
     - MISSES
     - R
     - 0x0000
     - rst_n, core reset
     - frames whose context was not resident at lookup
   * - 0x08
     - ERRORS
     - R
     - 0x0000
     - rst_n, core reset
     - frames delivered to the egress port with a nonzero status byte
   * - 0x09
     - SENSOR
     - R
     - 0x0000
     - rst_n
     - bit 15 valid, bits 9 to 0 last result
   * - 0x0A
     - SCRATCH
     - RW
     - 0x0000
     - rst_n
     - no function

The four counters are 16 bits wide and wrap from 0xFFFF to 0. FRAMES_IN
counts a frame, including one with a length error, within 4 ig_clk cycles
plus 11 clk_core cycles after its second byte is taken, or its only byte in
a one-byte frame. A frame whose first byte waits for a queue entry or for
ingress buffer space is counted within the same time after it gets them.
MISSES includes misses that get a cleared slot. A frame is delivered when
its status byte passes from the reorder buffer to the egress port, which
holds up to two bytes. FRAMES_OUT and ERRORS count there, while at most one
byte of the frame is still ahead of the status byte in the port, so a
counted frame can still lose its last bytes to a reset of the egress domain.
The soft reset bits of CTRL are levels. A domain stays in reset while its bit
is 1, and the host keeps the bit at 1 until the matching STATUS bit reads 1.
A STATUS reset bit is 1 from the moment its domain enters reset until the
domain has restarted and its port can accept transfers again. STATUS bit 3
is 1 when no frame is open on ingress, held in a buffer, being decoded or
being sent on egress, until its status byte has been transferred, and no
spill or fill is running. The registers can be read and written during
every soft reset.

While the chip is idle its core clocks stop, 17 clk_core cycles after the
last activity (`specification <spec.rst>`_, section 7.1). They start again
on any header event, frame open at ingress, SPI request, sensor result or
reset. The core then acts on the cause one clk_core cycle later than a
running core would, and every delay given in this document includes that
cycle. STATUS bit 3 is held in a register that runs while the core clocks
are stopped and does not depend on SPI requests, so a STATUS read that
starts the clocks returns bit 3 as 1 when no frame is in progress.

8 Interrupt
===========

irq is high while any bit of IRQ_STATUS is set together with its enable in
IRQ_ENABLE. It comes from a clk_core register and is asynchronous to the
host. It is low while rst_n is low. The events that set IRQ_STATUS are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Set when
   * - 0
     - a status byte with bit 0 set is delivered to the egress port
       (section 7.2)
   * - 1
     - a status byte with bit 1 set is delivered to the egress port
   * - 2
     - a new sensor result is written into SENSOR

A bit that is cleared by the host and set by an event in the same cycle stays
set, so no event is lost. irq falls within 2 clk_core cycles after the write
that clears the last enabled bit takes effect.

9 Sensor readout
================

The sensor converts while CTRL bit 3 is 1. Its enable is driven and its
result and done flag are sampled on the falling edge of clk_sens. A result
is taken each time done is seen rising while CTRL bit 3 and the enable are
both 1, so only a conversion that the chip started after reset counts. The
enable stays low for the first 7 falling clk_sens edges after the sensor
domain leaves reset, whatever CTRL bit 3 holds. This is longer than a
conversion (4 clk_sens cycles in the sensor's model), so a conversion that
the sensor began before reset, on its own at power-up or on an enable left
from then, ends unheeded. Within 4 clk_core cycles after the falling
clk_sens edge at which done is seen, SENSOR holds bit 15 at 1 and the 10-bit
result in bits 9 to 0, and IRQ_STATUS bit 2 is set. SENSOR is
written as a whole, so a read never mixes two results. When CTRL bit 3 is
cleared the enable falls at the next falling clk_sens edge, a conversion in
progress is abandoned, and SENSOR keeps its last result, because a done seen
after the bit is cleared is ignored. sens_aout, sens_avdd
and sens_avss are the sensor's own analog pins, and the sensor's datasheet
governs them. In test mode the sensor does not convert.

10 Errors
=========

Every error case and its outcome is listed below. A frame with an error
still leaves egress, in its place in the arrival order, unless the table
says otherwise. A frame with a length error is decoded from the bytes that
were taken, and its status byte has bit 0 set as well if that decode fails.
Bytes decoded before a decode error are sent and stay in the history.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ig_sof and ig_eof on the same byte (one-byte frame)
     - length error. A frame of fewer than two bytes has its flags taken as
       0 and an empty payload, which fails to decode, so its status byte is
       0x03.
   * - ig_sof inside an open frame
     - the open frame closes at its last byte taken, with a length error.
       The new byte starts a new frame.
   * - frame longer than 2,040 bytes
     - the frame closes with a length error when byte 2,041 is taken. That
       byte and every further byte up to the next ig_sof are discarded.
   * - frame open at an ingress reset
     - the frame closes at its last byte taken, with a length error. A frame
       with fewer than two bytes taken is discarded and leaves no egress
       frame.
   * - bytes taken outside a frame
     - discarded without trace
   * - 11-bit offset of 0
     - decode error at that token. The copy sends no byte.
   * - offset greater than the valid byte count
     - decode error at that token. The copy sends no byte. The offset is
       checked once per copy, at its token, against the valid byte count at
       that point, which is the context's count before the frame plus the
       bytes the frame has decoded, limited to 2,048. A frame with flag bit 0
       starts from a count of 0.
   * - more than 2,048 decoded bytes
     - the limit is checked for every byte. The first 2,048 are sent, a copy
       that crosses the limit is cut after the 2,048th byte, and the frame
       ends with a decode error. An end marker right after the 2,048th byte
       is no error.
   * - payload ends inside a long length code, after 1111 and n further
       1111 nibbles (n at least 1)
     - decode error. The copy first sends the 8 + 15n bytes counted so
       far.
   * - payload ends before the end marker, inside another token or inside
       the end marker
     - decode error. No further byte is sent.
   * - SPI transfer with fewer than 32 rising spi_sck edges
     - ignored
   * - SPI transfer during which rst_n is low at any time
     - ignored
   * - SPI write to an R register or an unmapped address
     - ignored. A read of an unmapped address returns 0.
   * - soft reset bit cleared before its STATUS bit read 1
     - the domain may not have been reset
   * - scan_en high while test_mode is low
     - not allowed. The function of the chip is undefined.
   * - ig_clk stopped while rst_n is high
     - bytes already taken, the frame open on ingress and an ingress soft
       reset wait for the clock. A core reset still resets the ingress
       domain at once, and after rst_n or a core reset the domain stays in
       reset, with STATUS bit 0 at 1, until ig_clk has run.

11 Shared resources and order
=============================

Where requests meet on one address or resource, the outcome is as listed
below. Where the order is free, the result at the ports is the same in every
order.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Resource
     - Requests that meet
     - Outcome
   * - egress
     - frames of any contexts
     - frames leave in arrival order
   * - a context
     - two or more frames of one context
     - they decode in arrival order, each after the previous one's last
       history write. The clear of a frame with flag bit 0 waits in the same
       way.
   * - a history slot
     - frames bound to it, a miss looking for a slot, the spill/fill engine
     - a reference count covers every frame bound to the slot from lookup to
       the end of its decode. A slot with a nonzero count is never taken for
       another context, and a slot has one client at a time.
   * - the slots on a miss
     - one miss, several free slots
     - an empty slot is taken first, then the least recently looked-up
       slot with a count of zero. Which empty slot is taken is free. If no slot qualifies,
       lookup waits and younger frames wait behind it.
   * - a slot word
     - a copy unit's read and its own posted write in one cycle
     - the read is held until the write has passed, so the two never reach
       the SRAM in one cycle. The read byte is older than the written one,
       so the order does not change it.
   * - the copy units
     - frames ready for dispatch
     - one unit always stays free for the oldest frame not yet dispatched.
       Which unit decodes a frame is free, and younger frames may decode
       before older ones.
   * - the ingress buffer read port
     - reads from several copy units in one cycle
     - one 32-bit read per cycle, shared round robin. A unit on a literal
       run needs 9 bits per cycle, so the three units on literal runs at once
       need 27 and each decodes one byte per cycle. The port would limit the
       units only from four units on (32/36 byte per cycle each).
   * - an ingress buffer word
     - the ingress writing, a copy unit reading
     - a copy unit reads only frames whose last byte is written, and every
       frame starts on a new word, so no word is read while it can still be
       written
   * - a reorder buffer page
     - a copy unit writing, egress reading, a frame asking for a page
     - a page belongs to one frame from allocation until egress has read its
       last byte. Egress reads only words whose write is complete. The oldest
       frame can always grow to 16 pages, and the younger frames together
       hold at most 32. Which page a frame gets is free.
   * - the frame queue
     - more than eight frames between ingress and egress
     - a frame holds its queue entry from its header event until it is
       delivered to the egress port (section 7.2). A frame dropped by an
       egress reset gives back its entry once its decode has ended. While
       eight frames hold entries, a ninth frame waits at the ingress port
       (section 4). The ingress buffer words of a frame are released
       earlier, when its decode has ended, in arrival order.
   * - the history bus
     - several misses
     - one spill or fill at a time, in the lookup order of the misses. A
       miss's spill comes before its fill.
   * - a counter register
     - a host write and a count in the same cycle
     - the write is ignored and the count is kept
   * - a counter register
     - a host read and a count in the same cycle
     - the read returns the value before or after the count, never a mix
   * - IRQ_STATUS
     - a host write of 1 and an event on the same bit
     - the bit stays set
   * - SENSOR
     - a host read and a new result
     - the read returns the old or the new value as a whole

12 Resets
=========

12.1 Reset of each domain
-------------------------

No port accepts a transfer while the logic behind it is in reset. The
history bus is idle, ig_ready is low and eg_valid is low whenever their
domains are in reset. What each reset does on its own is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Asserted by
     - Outcome
   * - chip
     - rst_n low
     - every domain is reset at once. Every frame is lost, every slot is
       empty, no context has an image, and every register holds its reset
       value. eg_clk and hs_clk stay low. ig_ready, eg_valid, eg_data,
       eg_sof, eg_eof, irq and spi_miso are low, hs_ce_n, hs_we_n and hs_oe_n are high, and
       hs_data is not driven. The external SRAM keeps its content, which is
       no longer used.
   * - ingress
     - CTRL bit 0
     - ig_ready falls within 4 ig_clk cycles after the write takes effect.
       Every byte taken up to then is stored first, and the frame open on
       ingress then closes at its last byte taken, with a length error
       (section 10). The reset takes effect, and STATUS bit 0 reads 1, only
       once those bytes are stored, so while a ninth frame's bytes wait for
       a queue entry, or the ingress buffer is full, it waits for egress to
       free space. Frames whose last byte was taken before the reset are
       decoded and delivered as usual. After the bit is cleared, the first
       byte taken must carry ig_sof to start a frame.
   * - core
     - CTRL bit 1
     - the ingress domain is reset with the core. Every frame whose context
       byte has not yet been presented on egress is dropped, including the
       frame open on ingress. The frame being sent on egress is cut without
       its status byte, and no byte of it leaves once the write takes
       effect. The slots become empty without a spill, so the history
       decoded since a context's last spill is lost. The context continues
       from that image, or from an empty history if it has none. A spill or
       fill stops at the next bus cycle, and a context whose spill was cut
       has an undefined history, so its next frame should carry flag bit 0.
       The counters clear. The context-written map and the other registers
       are kept.
   * - egress
     - CTRL bit 2
     - the frame being sent, counted from the cycle in which its context
       byte is first presented, is dropped and ends without its status byte.
       Its decode goes on, so its bytes stay in its context's history. It is
       not counted in FRAMES_OUT or ERRORS, unless its status byte had
       already been delivered to the egress port (section 7.2). A frame
       whose context byte has not yet been presented is not dropped, and it
       is sent whole after the reset. eg_valid falls within 2 eg_clk cycles
       after the write takes effect, and eg_data, eg_sof and eg_eof are low
       with it. Later frames wait in the reorder buffer until egress leaves
       reset.
   * - SPI
     - spi_cs_n high
     - the bit counter and the output shift register are reset, so every
       transfer starts at bit 31. A transfer cut short is ignored. The
       registers are kept.
   * - sensor
     - rst_n only
     - the sensor domain has no reset of its own. Clearing CTRL bit 3 stops
       conversions and keeps SENSOR (section 9).

12.2 Release and the first cycle after reset
--------------------------------------------

rst_n may rise at any time. Each domain leaves reset two edges of its own
clock after rst_n rises. eg_clk and hs_clk start once clk_core's domain has
left reset. rst_n low clears an arming flip-flop of the SPI slave, which
only a falling spi_cs_n sets again, so the SPI slave is released by the
first falling spi_cs_n after rst_n has risen. A transfer during which rst_n
rises is ignored to its end, and the next transfer is taken from its first
bit.

In the first cycle after any reset, ig_ready and eg_valid are low, the
history bus is idle, and irq reflects the registers. A byte presented with
ig_sof in the first ig_clk cycle in which ig_ready is high is taken and
starts a frame. eg_ready is honoured from the first eg_clk cycle, and the
first byte sent after a reset of the chip, the core or egress is a context
byte with eg_sof. An SPI transfer whose spi_cs_n falls after rst_n has
risen is executed. A counter read in the first transfer
after a core reset returns 0 if no frame has arrived since.

13 Test mode
============

test_mode is held at 1 for scan testing and changes only while rst_n is low.
With test_mode at 1, scan_en at 1 shifts the eight scan chains from
ig_data[7:0] to eg_data[7:0], and scan_en at 0 captures. clk_core, ig_clk and
spi_sck are the shift clocks, at 25 MHz at most, and eg_clk and hs_clk
follow clk_core. Every internal reset is rst_n directly. hs_ce_n, hs_we_n and
hs_oe_n are held high and hs_data is not driven, so the external SRAM is
never written. The sensor's clock is held low. The other outputs carry no
meaning in test mode.
