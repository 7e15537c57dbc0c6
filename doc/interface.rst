Rockwood interface
==================

Rockwood receives fail records on the north edge, sends repair results on the south edge
and is controlled through the register ring on the west edge. The algorithm that produces
the results is described in the Rockwood specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - west
     - core clock
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low, shared with the fail-capture block
   * - ring_clk
     - in
     - 1
     -
     - west
     - ring clock, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - west
     - ring reset, active low
   * - fail_valid
     - in
     - 1
     - core_clk
     - north
     - a fail record is offered
   * - fail_data
     - in
     - 34
     - core_clk
     - north
     - row [15:0], column [27:16], region tag [32:28], last [33]
   * - fail_ready
     - out
     - 1
     - core_clk
     - north
     - a record is accepted in a cycle with fail_valid and fail_ready high
   * - result_valid
     - out
     - 1
     - core_clk
     - south
     - a result word is offered
   * - result_data
     - out
     - 64
     - core_clk
     - south
     - result word
   * - result_ready
     - in
     - 1
     - core_clk
     - south
     - the host takes the word
   * - ring_in_data, ring_in_frame
     - in
     - 1 each
     - ring_clk
     - west
     - ring input from the previous site or the host
   * - ring_out_data, ring_out_frame
     - out
     - 1 each
     - ring_clk
     - west
     - ring output to the next site
   * - power_good
     - in
     - 1
     - asynchronous
     - west
     - VDD_SW is up, from the board
   * - power_request
     - out
     - 1
     - core_clk
     - west
     - requests the board to switch VDD_SW on, low while core_rst_n is asserted outside
       scan mode
   * - scan_en
     - in
     - 1
     - shift
     - west
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - west
     - test mode
   * - scan_in, scan_out
     - in, out
     - 8 each
     - shift
     - west
     - scan chains 0 to 5 (analysis domain), 6 (always-on, core_clk) and 7 (ring_clk)

Fail link
---------

The sender offers at most one record every two cycles and never repeats a cell within a
region. A region without fails is not sent. Every record of a region is accepted up to
and including last, whatever the outcome of the region.

Rockwood may hold fail_ready low at any time. It is low in these cases:

* while core_rst_n is asserted
* while the analysis domain is off or in reset
* while the collecting bank is being cleared, or no bank is free to collect
* during memory BIST
* in the DRAIN state, for a record that would start a new region

Result link
-----------

Each region gives one result of five 64-bit words, which are sent in order as five
valid and ready transfers. result_valid stays high with the same word until result_ready
is seen. Results are sent in the order in which their regions were accepted.
result_valid is low while core_rst_n is asserted.

.. list-table:: Word 0, header
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - region tag
   * - 7:5
     - status
   * - 8
     - first result sent after core_rst_n
   * - 15:12
     - spare rows used, must-repair rows included
   * - 19:16
     - spare columns used, must-repair columns included
   * - 23:20
     - Rs of the region
   * - 27:24
     - Cs of the region
   * - 47:32
     - solve cycles, saturating at 65,535, including any cycles spent waiting for a free
       result entry
   * - other bits
     - zero

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - repaired
     - words 1 to 4 hold the repair
   * - 1
     - irreparable
     - no repair within Rs and Cs exists
   * - 2
     - host
     - the region is left to host software
   * - 3
     - lost
     - the region was lost to a power loss or an abort

The status and the repair follow the rules of the Rockwood specification, section Region
flow.

.. list-table:: Words 1 to 4
   :header-rows: 1

   * - Word
     - Contents
   * - 1
     - rows 0 to 3, 16 bits each, row i in bits [16i+15:16i]
   * - 2
     - rows 4 to 7
   * - 3
     - columns 0 to 3, 12 bits in each 16-bit field
   * - 4
     - columns 4 to 7

Rows and columns are listed in the order of their line IDs. This is the order in which
each line first appeared in an accepted record of the region that was not dropped. Unused
fields are zero. For an irreparable, host or lost result, words 1 to 4 and the used
counts are zero. A lost result also has zero solve cycles, Rs and Cs.

While result_ready is low, finished results wait in the two-entry result buffer. An entry
is free again once the fourth word of its result has been taken, because the port register
then holds the fifth. A solved region whose entry cannot be written holds its bank, and
the other bank collects one more region. The region after that waits with fail_ready low,
so four regions can be taken while the host holds result_ready low. No result is lost or
reordered.

Register ring
-------------

The ring is serial, one bit a ring_clk cycle. A frame is 45 consecutive cycles with
ring_in_frame high, followed by at least two cycles low. Fields are sent LSB first in the
order below.

.. list-table:: Frame
   :header-rows: 1

   * - Bits of the frame
     - Field
     - Set by
   * - 0 to 3
     - hop
     - host, decremented by every site
   * - 4
     - write
     - host
   * - 5 to 10
     - register address
     - host
   * - 11 to 42
     - data (write data in, read data of the previous access out)
     - host, replaced by the addressed site
   * - 43
     - accepted
     - addressed site
   * - 44
     - error of the previous access
     - addressed site

Every site delays ring data and frame by one ring_clk cycle and subtracts one from the
hop field. The site that receives a hop of zero is addressed and passes on 15. A frame
sent with hop 0 therefore addresses the first site after the host, and hop k the site k
places further on. Sites that are not addressed pass bits 11 to 44 unchanged.

The addressed site takes the command unless its previous command is still crossing to
core_clk. When the command is taken, the data field leaves with the read data of that
site's previous access, bit 43 is set, and bit 44 shows whether the previous command was
lost to a core reset (see Resets). The read data of a read command is therefore returned by
the next frame to the same site, and a write returns zero there. With bit 44 set the data
field carries no read data and must be ignored. When the command is not
taken, the frame leaves with its own data field and bit 44 unchanged and bit 43 clear,
and the host repeats it.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x00
     - ID
     - read
     - 0x524B0003
   * - 0x01
     - SPARES
     - read, write
     - 0x88
   * - 0x02
     - POWER
     - read, write
     - 0x87
   * - 0x03
     - STATUS
     - read, write
     - 0xC0
   * - 0x04
     - BIST
     - read, write
     - 0
   * - 0x05
     - BIST_FAIL
     - read
     - 0
   * - 0x06
     - COUNTS
     - read
     - 0

The low byte of ID is the metal revision of the base. Release 1.2 reads 0x524B0001,
release 1.3 (metal revision 2 of the same base) 0x524B0002, and release 1.4 (metal
revision 3) 0x524B0003.

Other addresses read as zero and ignore writes. POWER and STATUS show live values, and
their reset values assume power_good low. After core_rst_n the sequencer is in WAIT_LOW,
and POWER reads 0 once the synchronized power_good is low and the sequencer has moved to
OFF. STATUS reads bit 7 set while the
analysis domain is off, and bit 6 set until the first result after the reset has been
written to the result buffer.

.. list-table:: SPARES
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Rs, a written value above 8 is stored as 8
   * - 7:4
     - Cs, a written value above 8 is stored as 8

.. list-table:: POWER
   :header-rows: 1

   * - Bits
     - Access
     - Field
   * - 1:0
     - write
     - command (0 none, 1 power up, 2 power down, 3 power down with abort)
   * - 8
     - write
     - 1 clears the error bit
   * - 3:0
     - read
     - sequencer state code
   * - 4
     - read
     - the sequencer's supply request, which power_request shows outside core reset and
       scan mode
   * - 5
     - read
     - synchronized power_good
   * - 6
     - read
     - error, set when power_good falls while the domain is powered
   * - 7
     - read
     - waiting for power_good low (WAIT_LOW)

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - region open
   * - 1
     - fail_ready
   * - 3:2
     - pending regions
   * - 5:4
     - result entries held
   * - 6
     - the next result written to the buffer is flagged as the first after core_rst_n
   * - 7
     - analysis domain off, or running with no region being collected, solved or waiting
       for a result entry
   * - 8
     - lost region since cleared

STATUS bit 8 is set in the cycle in which the lost-region count of COUNTS advances. A
write to STATUS with data bit 8 set clears it in the cycle in which the write executes on
the core side. The other bits of the write are ignored, and like every write it returns
zero. A lost region counted in the same cycle as the clearing write keeps the bit set. A
read never changes the bit, so a read whose data is lost to ring_rst_n loses nothing. The
host can thus learn of lost regions without keeping a copy of COUNTS. Release 1.2 reads
bit 8 as zero and ignores writes to STATUS.

.. list-table:: BIST
   :header-rows: 1

   * - Bits
     - Access
     - Field
   * - 0
     - write
     - 1 starts BIST
   * - 0
     - read
     - busy
   * - 1
     - read
     - done
   * - 2
     - read
     - pass (done, with no failing macro)
   * - 3
     - read
     - the last start was rejected

.. list-table:: BIST_FAIL
   :header-rows: 1

   * - Bit
     - Macro
   * - 0
     - row map, bank 0
   * - 1
     - column map, bank 0
   * - 2
     - row map, bank 1
   * - 3
     - column map, bank 1
   * - 4
     - fault list, bank 0
   * - 5
     - fault list, bank 1
   * - 6
     - row nodes, bank 0
   * - 7
     - column nodes, bank 0
   * - 8
     - row nodes, bank 1
   * - 9
     - column nodes, bank 1
   * - 10
     - recombiner

.. list-table:: COUNTS
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - results sent, wrapping at 16 bits
   * - 31:16
     - lost regions, wrapping at 16 bits

The lost-region count advances in the cycle in which a lost result is written to the
result buffer, so it waits with the result while both buffer entries are held.

The sequencer state codes are given in the Rockwood specification, section Clocks,
resets and power.

A BIST start is taken only in RUN with no pending region and no region open. It is
rejected in any other case, and while BIST is running. No new region is accepted from
the start until BIST ends. Both banks clear their maps after BIST, because BIST
overwrites them. BIST_FAIL is cleared when BIST starts.

Power sequence
--------------

A power-up command in OFF raises power_request. When the synchronized power_good is seen
high, the analysis domain is clocked and held in reset with its outputs clamped. The
clamps are then released, and the reset after them. fail_ready rises once the collecting
bank has been cleared. The states, their cycle counts and the commands that each state
takes are given in the Rockwood specification, section Clocks, resets and power.

A power-down command stops new regions, and a region that is already open is collected
to its last record. The sequencer waits until the result of every pending region has
entered the result buffer, then clamps and resets the domain, gates its clock and lowers
power_request. An abort does the same without waiting, and every pending region gives a
lost result. After either command, the sequencer waits for power_good to go low before
it takes another power-up command.

.. list-table:: power_good lost
   :header-rows: 1

   * - State when power_good falls
     - Outcome
   * - OFF, WAIT_LOW
     - nothing
   * - REQUEST
     - nothing, the sequencer keeps waiting
   * - RESET, RELEASE
     - clamps and reset, error bit set, WAIT_LOW (no region can be pending)
   * - RUN, DRAIN, DOWN
     - clamps and reset, error bit set, WAIT_LOW, a lost result for every pending
       region, and a result entry being written is discarded

The delay from the fall of power_good to the clamps and the domain reset is given in the
Rockwood specification, section Clocks, resets and power. The region-open bit keeps its
value through a loss. If it is set when the domain is running again, the remaining records
of the interrupted region, up to and including its last, are accepted and dropped and give
no further result. While lost results wait for the buffer, no new region is accepted.

Resets
------

core_rst_n alone resets the always-on core_clk logic, the result buffer, the pending tags
and the analysis domain. power_request falls with the pin, and the sequencer goes to
WAIT_LOW. Results
held in the buffer are lost. The fail-capture block is reset by the same pin, so both
sides restart at a region boundary, and the first result sent afterwards has header bit 8
set. A ring command that was crossing when core_rst_n was asserted, or that is taken while
core_rst_n is asserted, is not executed, and the next frame to the site returns bit 44
set. The bit is also set when the command had executed but the reset came before the ring
side saw its acknowledge. A host should therefore repeat such a command only where a
repeat is harmless. Within three core_clk cycles of the rise of core_rst_n a command that
is taken may be executed or not, and bit 44 tells which.

ring_rst_n alone resets the ring node. A frame in flight is cut, and ring_out_frame is low
while the reset is asserted. A frame cut after its bit 40 may still have its command
executed. After the reset the site takes no new command until the acknowledge of an
earlier one has fallen, and the next frame that it takes returns zero data. Registers on
the core side keep their values, STATUS bit 8 among them. core_rst_n clears STATUS bit 8.

In the first cycle after core_rst_n is released, a record offered with fail_valid may be
held off by fail_ready low and is accepted later. The ring node leaves reset on the third
ring_clk edge after ring_rst_n rises, when its synchronizer has released it. A frame
whose first bit arrives before that edge is dropped whole, and the host sees no frame
return and repeats it. A frame that starts on or after that edge is handled normally.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - map set
     - two records of one region on the same set
     - processed in acceptance order, and the second sees the update of the first
   * - union-find node
     - a find read and a write of the same node in consecutive cycles
     - the read sees the new value through the bypass
   * - fault-list word
     - the copy, the group records and the engine loads
     - one access a cycle in the order of the gatherer, and a word is read only after
       the write that fills it
   * - result buffer entry
     - a lost result and a new result of the analysis domain
     - the lost result goes first
   * - result buffer entry
     - power loss while an entry is written
     - the entry is discarded and the region reported lost
   * - ring register
     - a ring write and a core-side update of the same status register
     - status registers other than STATUS bit 8 are read only from the ring, so the order
       is free
   * - STATUS bit 8
     - a clearing write and a lost region counted in the same cycle
     - the bit stays set
   * - SPARES register
     - a ring write and the first record of a region
     - the record takes the value held in the cycle it is accepted
   * - POWER command
     - a power-down and a power loss
     - the loss wins, and a command that arrives in WAIT_LOW is ignored
   * - POWER command
     - a power-down or abort in REQUEST and the synchronized power_good in the same
       cycle
     - power_good wins, the sequencer goes to RESET and the command is ignored
