Interface
=========

This note gives what is seen at the ports and registers of ``zsd_top`` and of its
partition ``zsd_part``, fully enough to build a testbench from. Times are in
cycles of the clock named in each section. An edge is a rising edge of that clock.
The sizing parameter ``STRIPS_PER_CYCLE`` (W) is 16 unless a section says otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 120 MHz
   * - ``fab_clk``
     - in
     - 
     - fabric clock, 40 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 
     - scan shift clock, 25 MHz, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low
   * - ``fab_rst_n``
     - in
     - ``fab_clk``
     - fabric-domain reset, active low, released synchronously to ``fab_clk``
   * - ``adc_valid[3:0]``
     - in
     - ``core_clk``
     - a beat for partition p is present on ``adc_data[128p+127:128p]``
   * - ``adc_first[3:0]``
     - in
     - ``core_clk``
     - the beat is the first of its event (strips 0 to 15)
   * - ``adc_data[511:0]``
     - in
     - ``core_clk``
     - 16 strips of 8 bits for each partition
   * - ``trig_valid``
     - in
     - ``core_clk``
     - trigger request
   * - ``trig_bcid[11:0]``
     - in
     - ``core_clk``
     - crossing ID of the trigger
   * - ``trig_ready``
     - out
     - ``core_clk``
     - the block can accept a trigger in this cycle
   * - ``out_valid``
     - out
     - ``core_clk``
     - ``out_data`` holds a half word
   * - ``out_data[15:0]``
     - out
     - ``core_clk``
     - output stream
   * - ``out_ready``
     - in
     - ``core_clk``
     - the serializer takes ``out_data`` in this cycle
   * - ``ahb_*``
     - 
     - ``fab_clk``
     - AHB-Lite slave (below)
   * - ``bias_code[63:0]``
     - out
     - ``fab_clk``
     - eight bias-DAC codes, code k on bits 8k+7 to 8k
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` on both clock trees and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - ``scan_clk``
     - chains 6p to 6p+5 are in partition p, chains 24 to 29 at the top

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hmastlock``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` (inputs), and
``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp`` (outputs).
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and ignored.

Data flow
---------

Event sequence
~~~~~~~~~~~~~~

1. A trigger is accepted at an edge where ``trig_valid`` and ``trig_ready`` are
   both 1. The crossing ID and the event number are stored in the trigger queue.
2. The front end converts the crossing and sends two beats to every partition, in
   consecutive cycles, the first with ``adc_first`` = 1. The first beat of an
   accepted trigger arrives between 2 and 16 cycles after the accepting edge.
   Each partition's pair may come at its own delay within that window. Beat pairs
   arrive in the order of the triggers, and the pairs of two events may
   follow each other with no gap. The block has no ready signal on the beats.
3. Each partition reduces the event to clusters and writes them to its banks.
4. The packer writes the event to the output buffer, and the stream sends it.

Events leave on ``out_data`` in the order of their triggers. The event number is
the count of triggers accepted since the core reset, starting at 0 and wrapping at
2^20.

Trigger port
~~~~~~~~~~~~

``trig_ready`` is 1 only when all of these hold:

- ``CONTROL.ACQ_ENABLE`` is 1 and the memory test is not running;
- the trigger queue has space;
- every partition asserts ``room``;
- no trigger was accepted in the last max(3, 32/W) - 1 cycles.

At W = 16 triggers are therefore accepted at most once every 3 cycles, once per
bunch crossing. ``trig_ready`` does not depend on ``trig_valid`` in the same cycle.
A trigger offered while ``trig_ready`` is 0 is not taken, and the source may hold
it or drop it.

Processing in a partition
~~~~~~~~~~~~~~~~~~~~~~~~~

Strip s of partition p (s = 0 to 31) has the raw value a[s]. The first beat holds
strips 0 to 15 and the second strips 16 to 31, strip s of a beat on bits
8(s mod 16)+7 to 8(s mod 16) of the partition's 128 bits. With the pedestal
ped[s], the mask bit m[s], the seed threshold T_s and the neighbor threshold T_n
(all unsigned):

1. d[s] = a[s] - ped[s], a signed value from -255 to 255.
2. A strip enters the common mode when m[s] = 0 and d[s] < T_n. With S the sum
   and N the count of such strips, the common mode c is S / N rounded toward
   zero, and 0 when N = 0.
3. v[s] = d[s] - c, clipped to 0 to 255.
4. A strip is a seed when m[s] = 0 and v[s] >= T_s, and a hit when m[s] = 0 and
   v[s] >= T_n or it is a seed.
5. A run is a longest set of adjacent hit strips. A run that holds at least one
   seed is kept, others are dropped. A kept run of L strips becomes ceil(L/8)
   clusters, of 8 strips each from its first strip, the last one shorter.
6. Clusters are written in order of their first strip.

A masked strip is never a hit, so it ends a run. The largest segment is 33 words:
16 single-strip clusters on alternate strips.

Output stream
~~~~~~~~~~~~~

Each 32-bit word is sent as two half words, bits 31 to 16 first. A half word is
taken at an edge where ``out_valid`` and ``out_ready`` are both 1. Once
``out_valid`` is 1 it stays 1, and ``out_data`` stays unchanged, until the half
word is taken. ``out_valid`` does not depend on ``out_ready`` in the same cycle.

An event is sent as two event header words, then the segment of partition 0, 1, 2
and 3 in that order. A segment is a partition header, then for each cluster its
header followed by ceil(L/4) amplitude words.

.. list-table:: Word formats
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - event header 0
     - 31:12
     - event number
   * - 
     - 11:0
     - crossing ID (``trig_bcid``)
   * - event header 1
     - 31:24
     - 0xA5
   * - 
     - 23:8
     - 0
   * - 
     - 7:0
     - words in the event, both event header words included (6 to 134)
   * - partition header
     - 31:30
     - 2'b10
   * - 
     - 29:28
     - partition number
   * - 
     - 27:25
     - 0
   * - 
     - 24:16
     - common mode c, 9-bit two's complement
   * - 
     - 15:11
     - number of clusters (0 to 16)
   * - 
     - 10:6
     - 0
   * - 
     - 5:0
     - words in the segment, this header included (1 to 33)
   * - cluster header
     - 31:30
     - 2'b01
   * - 
     - 29
     - 0
   * - 
     - 28:24
     - first strip
   * - 
     - 23:20
     - length L (1 to 8)
   * - 
     - 19:11
     - 0
   * - 
     - 10:0
     - charge, the sum of v over the cluster
   * - amplitude word
     - 8k+7:8k
     - v of strip first + 4j + k, for the j-th word of the cluster; 0 past the
       cluster's end

Resource conflicts
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - packer read and cluster writer on one bank of a partition
     - The read is served at its fixed latency. The writer writes the other bank
       in that cycle if its next word goes there, or waits a cycle. The two never
       touch the same word, since the packer reads only committed events and the
       writer only free space.
   * - drain read and packer write on the output buffer
     - The port alternates: one cycle is a read slot, the next a write slot. A slot
       that its owner does not use stays idle. At the sustained rate each side
       needs exactly every other cycle.
   * - trigger-queue write and packer read on the trigger queue
     - The write of an accepted trigger wins. The packer repeats its read in the
       next cycle. Accepts are at least 3 cycles apart, so a read waits at most one
       cycle.
   * - a trigger in the cycles after an accept
     - Refused for max(3, 32/W) - 1 cycles, since ``trig_ready`` is 0.
   * - memory test start and acquisition
     - A start is accepted only while ``ACQ_ENABLE`` is 0, no accepted event is
       still outstanding (every accepted trigger's last half word has been taken
       from ``out_data``) and no test is running (``BUSY`` is 0). Otherwise it is
       refused and ``BIST_STATUS.REFUSED`` is set, and it stays set until the next
       accepted start. While the test runs ``trig_ready`` is 0.
   * - an AHB-Lite access while a bridge transfer is open
     - Cannot happen: the slave holds ``ahb_hreadyout`` at 0 until the transfer
       ends, so the next address phase waits.
   * - a configuration write while events are processed
     - Takes effect between two cycles of processing, after the write's address
       phase and before the end of its response. Only an event whose first beat
       arrives from N core cycles before that address phase to the end of the
       response may use old and new values. N is 10 at W = 16 and 32. At W = 8 it
       is 30, because ``beat_in`` can hold an event's beats for up to 14 cycles.
       Software writes configuration with ``ACQ_ENABLE`` at 0.

Registers
---------

The slave decodes a 4 KiB window on ``ahb_haddr[11:0]``. Only 32-bit accesses at
word-aligned addresses are served; any other size or alignment, and every address
not listed below, gets the two-cycle ERROR response (first ``ahb_hresp`` = 1 with
``ahb_hreadyout`` = 0, then both 1), as described in "APB & AHB Basics: Concepts",
section "Read HRESP together with HREADY". A write to a read-only register is
ignored and ends OKAY. IDLE and BUSY transfers end OKAY with no wait.

Fabric registers answer with no wait state. Core registers are reached through the
clock-domain bridge and answer after 4 to 10 wait states at the rated clocks. A top
register takes 4 or 5 and a partition register 6 or 7. A transfer right behind
another core-register transfer waits up to 2 more for the handshake to return to
idle, and a synchronizer that resolves late adds 1. In the first cycle after the
fabric reset there are 3 more (see Resets). While
the core domain is in reset or has just left it (``BRIDGE_STATUS.CORE_READY`` = 0),
every core register answers ERROR, and a write to it has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``BIAS_CODE0``
     - fabric
     - RW
     - 0x80808080
     - codes 0 to 3, code k on bits 8k+7 to 8k, driven on ``bias_code[31:0]``
       from the edge that ends the write
   * - 0x004
     - ``BIAS_CODE1``
     - fabric
     - RW
     - 0x80808080
     - codes 4 to 7, driven on ``bias_code[63:32]`` from the edge that ends the
       write
   * - 0x008
     - ``BRIDGE_STATUS``
     - fabric
     - RO
     - 0
     - bit 0 ``CORE_READY``
   * - 0x100
     - ``CONTROL``
     - core
     - RW
     - 0
     - bit 0 ``ACQ_ENABLE``
   * - 0x104
     - ``STATUS``
     - core
     - RO
     - 1
     - bit 0 ``IDLE`` (no accepted event outstanding), bits 16:8 events outstanding
       (0 to 256)
   * - 0x108
     - ``EVENT_COUNT``
     - core
     - RO
     - 0
     - bits 19:0, the number of the next event
   * - 0x10C
     - ``BIST_CONTROL``
     - core
     - WO
     - 
     - write 1 to bit 0 to start the memory test; reads 0
   * - 0x110
     - ``BIST_STATUS``
     - core
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``REFUSED``, bits 25:16 ``FAIL`` per
       memory
   * - 0x400 + 0x100p + 4s
     - ``PEDESTAL``
     - core
     - RW
     - 0
     - bits 7:0, pedestal of strip s (0 to 31) in partition p (0 to 3)
   * - 0x480 + 0x100p
     - ``MASK``
     - core
     - RW
     - 0
     - bit s masks strip s of partition p
   * - 0x484 + 0x100p
     - ``SEED_THRESHOLD``
     - core
     - RW
     - 0xFF
     - bits 7:0
   * - 0x488 + 0x100p
     - ``NEIGHBOR_THRESHOLD``
     - core
     - RW
     - 0xFF
     - bits 7:0

Unused bits read 0 and ignore writes. ``FAIL`` bit 16 + 2p + b is bank b of
partition p, bit 24 the trigger queue and bit 25 the output buffer.

Memory test
~~~~~~~~~~~

A write of 1 to ``BIST_CONTROL`` bit 0 either starts the test or is refused (see
Resource conflicts). An accepted start clears ``DONE``, ``REFUSED`` and ``FAIL``
and sets ``BUSY``. A refused start sets ``REFUSED`` and changes nothing else. All
10 memories are tested together, each over its own address range, with March C-
(10 operations a word) on a solid and a checkerboard background. ``DONE`` rises,
and ``BUSY`` falls, at most 20,000 core cycles after the accepted start (10,240
cycles for the 512-word memories). ``FAIL`` then holds one bit per memory. The
test destroys the buffer contents; every buffer is empty when it starts, and its
pointers are left as they were.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 200 ns (24 core, 8 fabric cycles)
     - Clears the core domain: trigger queue, partitions and their configuration,
       packer, output buffer pointers and stream, memory test. ``trig_ready`` and
       ``out_valid`` are 0 from the assertion on. Events in flight are lost. In the
       fabric domain ``CORE_READY`` falls within 3 fabric cycles, and a core-register
       transfer that is waiting ends with ERROR and is not performed later.
       ``CORE_READY`` rises again at most 6 fabric cycles after the release.
   * - ``fab_rst_n``
     - 200 ns (8 fabric cycles)
     - Clears the fabric domain: bias codes to 0x80, AHB-Lite slave idle with
       ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0. A core-register write that
       was in flight is performed whole or not at all. The core domain goes on.
       A fabric register answers a transfer whose address phase is in the first
       cycle after the release with no wait state. A core-register transfer there
       waits until ``CORE_READY`` is valid again, and is then performed with OKAY,
       or answered ERROR if the core domain is in reset.

The minimum core reset is longer than the front end's latest beat (16 cycles after
an accept, plus the second beat), so the beats of a trigger accepted before the
reset all arrive while the partitions are still in reset and are dropped. After a
core reset ``ACQ_ENABLE`` is 0, so no trigger is taken until software enables
acquisition.

Partition ports
---------------

All partition ports are on ``clk``. Each partition has its own ADC beats, read
request, ``rel_ptr``, ``cfg_valid``, ``part_id`` and scan inputs. The configuration
address, write flag and data, ``trig_accept``, ``bist_start``, ``test_mode`` and
``scan_en`` are shared.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - ``core_clk`` in operation, ``scan_clk`` in shift
   * - ``rst_n``
     - in
     - reset from the top's synchronizer, asserted asynchronously
   * - ``part_id[1:0]``
     - in
     - partition number, tied at the top
   * - ``adc_valid``, ``adc_first``, ``adc_data[127:0]``
     - in
     - ADC beats
   * - ``trig_accept``
     - in
     - one-cycle pulse for each accepted trigger
   * - ``room``
     - out
     - space for more accepts (registered)
   * - ``wr_ptr[10:0]``
     - out
     - end of the last committed event, a word index with a wrap bit (registered)
   * - ``rel_ptr[10:0]``
     - in
     - end of the last event the packer has drained
   * - ``rd_valid``, ``rd_addr[9:0]``
     - in
     - packer read request
   * - ``rd_data[31:0]``
     - out
     - read data (registered)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration access
   * - ``cfg_rdata[31:0]``
     - out
     - configuration read data (registered)
   * - ``bist_start``
     - in
     - one-cycle pulse that starts the bank test
   * - ``bist_done``, ``bist_fail[1:0]``
     - out
     - test finished, and a fail bit for each bank (registered)
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - scan chains 0 to 5 of the partition

Bank buffer. The two banks form a circular buffer of 1,024 words. Word n is in bank
n mod 2 at row n / 2. ``rd_addr`` is a word index. ``wr_ptr`` and ``rel_ptr`` are
word indices with bit 10 as the wrap bit, so they are equal only when the buffer is
empty. Events are stored as their segments, header first, one after the other.

Packer read. A read sampled at edge E returns its word on ``rd_data`` from edge
E+3 to edge E+4. Reads may be issued in consecutive cycles. The latency is the same
for every address and every cycle, whatever the writer does.

Configuration. An access sampled at edge E with ``cfg_valid`` = 1 writes the
register at edge E+1 when ``cfg_write`` = 1. For a read, ``cfg_rdata`` holds the register from edge E+2 until
the next read is sampled. ``cfg_addr`` 0 to 31 are the pedestals, 32 the mask, 33
the seed and 34 the neighbor threshold. Other addresses read 0 and ignore writes;
the top never sends them.

Flow control. The partition counts the accepts it has received and the events its
writer has committed to the banks. ``room`` guarantees space for two more accepts beyond those it
has counted, in words (33 each) and in event slots, since up to two accepts can
arrive before a change of ``room`` reaches the trigger unit.

Memory test. ``bist_start`` is given only while the partition is idle.
``bist_done`` rises when both banks are tested and stays 1, with ``bist_fail``
valid, until the next ``bist_start``.
