Garmisch-FRM interface
======================

Garmisch-FRM takes ODUC4 frames from the mapper as 512-bit words on clk_core, writes the OTU overhead of its four 100G slices, scrambles them and stripes them over 16 lanes of 32 bits on clk_tx. A 520-bit bus from the DSP passes through it on clk_pt. The host programs it over APB4 on clk_apb. This note gives what is seen at the ports and in the registers, in enough detail to verify the block from it.

Ports
-----

All ports are on the block edge given in the table. Budgets hold in the functional mode and count from the mean clock arrival at the registers.

=================== ===== ========= ====== ===============================================
Port                Dir   Clock     Edge   Function
=================== ===== ========= ====== ===============================================
clk_core            in    \-        west   1.000 GHz, framer, distributor, buffer write
rst_core_n          in    \-        west   core reset, active low, asynchronous assertion
map_data[511:0]     in    clk_core  west   mapper word, input delay 400 ps max, 0 min
map_valid           in    clk_core  west   map_data holds a word
map_sof             in    clk_core  west   the word is word 0 of a frame
map_ready           out   clk_core  west   the block takes the word, output delay 450 ps
clk_apb             in    \-        west   100 MHz register clock
rst_apb_n           in    \-        west   register reset, active low
apb_psel ...        in    clk_apb   west   APB4 requester signals, 4 ns each way
apb_prdata[31:0]    out   clk_apb   west   read data
apb_pready          out   clk_apb   west   transfer ends
apb_pslverr         out   clk_apb   west   transfer ends with an error
clk_tx              in    \-        east   822.3 MHz SerDes clock, timed at 1.215 ns
rst_tx_n            in    \-        east   lane reset, active low
tx_data[511:0]      out   clk_tx    east   16 lanes, output delay 670 ps, hold 30 ps
clk_pt              in    \-        north  1.000 GHz DSP receive clock
pt_in_data[519:0]   in    clk_pt    north  input delay 450 ps max, 20 ps min
pt_out_data[519:0]  out   clk_pt    south  output delay 450 ps
test_mode           in    \-        west   0 in functional operation
scan_en             in    \-        west   0 in functional operation
scan_in[7:0]        in    \-        west   scan chain inputs
scan_out[7:0]       out   \-        west   scan chain outputs
=================== ===== ========= ====== ===============================================

The APB inputs are apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0], apb_pstrb[3:0] and apb_pprot[2:0]. apb_pprot is ignored.

clk_tx has no fixed phase to clk_core, clk_pt or clk_apb, and none of the four clocks has a fixed phase to another.

Mapper words
------------

A word is taken at a rising edge of clk_core when map_valid and map_ready are both high. map_sof is read only in a word that is taken. The mapper may drop map_valid, or change map_data and map_sof, in any cycle in which no word is taken. map_data carries four slices, slice s in bits ``511-128s`` down to ``384-128s``. A slice's 16 bytes are in transmission order from the top: its first byte is bits ``511-128s`` to ``504-128s``.

A frame is 956 words, 4 rows of 239 words. Word k of the frame is word ``k mod 239`` of row ``k div 239``. Word w of a row carries columns ``16w+1`` to ``16w+16`` of that row of each slice, so a slice row is 3,824 columns (bytes). Word 0 of each row holds the 16 overhead columns of each slice.

The block takes one word per clk_core cycle whenever map_ready is high, including the cycle after the last word of a frame (LANE_STAGE_DEPTH 2). map_ready is low:

- while the core is in reset, and until the reset exchange with clk_tx has ended (see Resets);
- while the fullest lane group holds at least 96 entries, measured against the read pointer as last seen in clk_core;
- with LANE_STAGE_DEPTH 1 only, for exactly one cycle after word 955 of a frame is taken.

map_ready is a register output, gated at the pin by the core reset state. That state rises just after the second or third rising clk_core edge after rst_core_n falls, and map_ready is low from then on, so no word is taken while the logic is in reset. Words taken at that edge and the edges before it are lost with the rest of the pipeline. They can move FRAME_COUNT, SOF_ERROR_COUNT and STATUS.aligned briefly before the reset clears them.

Frame counter
-------------

After the core reset the block waits for alignment. Words taken before the first word with map_sof high are dropped. The first word with map_sof high is word 0 of the first frame, whose MFAS is 0. From then on the counter runs free: every word taken moves it on by one, word 955 is followed by word 0 of the next frame, and MFAS counts frames modulo 256.

A taken word that has map_sof high and is not word 0, or that is word 0 and has map_sof low, is a framing error. Each such word adds one to SOF_ERROR_COUNT and sets STATUS.sof_error. The word is otherwise treated as the counter says: the count does not move and the word is not dropped. Only a core reset realigns the counter.

Overhead insertion
------------------

In word 0 of row 1 (word 0 of the frame), the block rewrites columns 1 to 14 of each slice s as follows. Every other byte passes through unchanged.

====== ===============================================================
Column Byte
====== ===============================================================
1-3    F6
4-5    28
6      logical lane marker, ``4s + (MFAS mod 4)``
7      MFAS XOR table byte 0
8      table byte 1
9      BIP-8 XOR table byte 2
10-14  table bytes 3 to 7
====== ===============================================================

Table byte n is bits ``63-8n`` down to ``56-8n`` of the slice's overhead table entry at address MFAS. While CONTROL.oh_enable is 0 every table byte is taken as 0, because the tables are not initialized at power-up.

The BIP-8 of slice s for frame i is the XOR of every byte of columns 15 to 3824 of all four rows of that slice in frame i, as received from the mapper. It is inserted in frame i+2. The first two frames after alignment carry a BIP-8 of 0 (before the XOR with table byte 2).

Scrambler
---------

After overhead insertion every slice is scrambled on its own, except columns 1 to 6 of row 1. The keystream k[n] starts at the most significant bit of column 7 of row 1 with ``k[0] = ... = k[15] = 1`` and continues through the rest of the frame, MSB first within each byte, with

    k[n] = k[n-1] XOR k[n-3] XOR k[n-12] XOR k[n-16]

which is the frame-synchronous scrambler with the generating polynomial 1 + x + x^3 + x^12 + x^16, set to all ones at the first bit of MFAS. Bit b of column c of row r (r from 0, c from 1, b = 0 for the MSB) is XORed with ``k[8(3824r + c - 1) + b - 48]``. All four slices use the same keystream. The first two keystream bytes are FF and FF.

Lanes
-----

Each slice's 16-byte increment is sent to one logical lane. Word k of a frame whose MFAS is m sends slice s to logical lane

    L = 4s + ((k + m) mod 4)

Logical lane L carries only slice ``L div 4``. It receives an increment every fourth word within a frame, 239 in all, and the increment that carries word 0 of the frame is the one whose column 6 holds L. Lanes with equal ``L mod 4`` form a phase group and receive their increments in the same words.

A logical lane is a stream of 32-bit lane words. An increment becomes four lane words, its bytes 0-3, 4-7, 8-11 and 12-15 in that order, with the first byte in bits 31 to 24. Increments follow in the order of the words that carried them.

Physical lane p is ``tx_data[32p+31:32p]``, and carries logical lane ``ACTIVE_MAP[4p+3:4p]``. Every lane sends one lane word in every clk_tx cycle. All 16 logical lanes move together: in a clk_tx cycle every physical lane sends the lane word of the same index in its logical lane's stream, or every lane sends zero.

The lanes send zeros after reset until the emptiest lane group holds 32 entries (lane words), and then send in every cycle. If a group runs empty while sending, every lane sends zeros from that cycle on, UNDERFLOW_COUNT is incremented, STATUS.underflow is set, and sending resumes when the emptiest group holds 32 entries again. No lane word is lost or repeated by an underflow. Zeros sent because of a core or lane reset are not an underflow, apart from the one case given under Resets.

The buffer holds 128 lane words per logical lane. The mark of 96 entries leaves room for every word already committed when map_ready falls, so the buffer never overflows while the mapper obeys map_ready. A word taken while map_ready is low cannot happen at the port, since a transfer needs map_ready high.

Throughput: with map_valid held high, clk_core at 1.000 ns and clk_tx at 1.215 ns, the block takes on average one frame every 1,161.5 clk_core cycles once the buffer has filled, which is the drain of one word per clk_tx cycle.

Pass-through
------------

pt_out_data equals pt_in_data as sampled at the clk_pt edge two edges earlier: a value present at the pins before edge n appears after edge n+1. Nothing else in the block affects it, and it has no reset.

Registers
---------

The register file is an APB4 completer on clk_apb with 12-bit byte addresses and 32-bit registers. A register access completes in its first ACCESS cycle, with apb_pready high and apb_pslverr low. apb_pstrb selects the bytes written. Addresses and bits that the table does not list, and addresses with apb_paddr[1:0] other than 0, read as 0 and ignore writes, without an error. On a write to the table window apb_prdata is not defined.

======== =============== ====== ============ ======================================================
Address  Register        Access Reset        Fields
======== =============== ====== ============ ======================================================
0x000    ID              RO     0x4746524D   constant
0x004    CONTROL         RW     0x00000000   [0] oh_enable
0x008    STATUS          mixed  0x00000000   [0] sof_error W1C, [1] underflow W1C, [2] aligned RO,
                                             [3] core_in_reset RO, [4] tx_in_reset RO,
                                             [5] apply_busy RO
0x00C    FRAME_COUNT     RO     0x00000000   frames whose word 0 was taken, wraps
0x010    SOF_ERROR_COUNT RO     0x00000000   [15:0] framing errors since core reset, saturates
0x014    UNDERFLOW_COUNT RO     0x00000000   [15:0] underflows since lane reset, saturates
0x020    LANE_MAP_LO     RW     0x76543210   [4p+3:4p] logical lane for physical lane p, p = 0 to 7
0x024    LANE_MAP_HI     RW     0xFEDCBA98   [4p-29:4p-32] the same for p = 8 to 15
0x028    LANE_MAP_APPLY  WO/RO  0x00000000   write [0] = 1: apply; read [0]: apply_busy
0x030    ACTIVE_MAP_LO   RO     0x76543210   the map in force, lanes 0 to 7
0x034    ACTIVE_MAP_HI   RO     0xFEDCBA98   the map in force, lanes 8 to 15
0x040    TABLE_SLICE     RW     0x00000000   [1:0] slice whose table the window shows
0x800    TABLE window    RW     undefined    entry e at 0x800 + 8e: +0 bits [63:32], +4 bits [31:0]
======== =============== ====== ============ ======================================================

CONTROL.oh_enable and the active lane map take effect in clk_core and clk_tx through copies that the register file sends across. A CONTROL write is in force in clk_core within 20 clk_apb cycles after its transfer ends, and a frame whose word 0 is taken inside that window may use either value. After a reset of either side, the copy is sent again and is in force within 40 clk_apb cycles after the later of the two reset pins rises. Until then the far side uses the default. STATUS, FRAME_COUNT, SOF_ERROR_COUNT and UNDERFLOW_COUNT are copies sent from clk_core and clk_tx, renewed continually. A count or a status bit is at most 16 clk_apb cycles old. While the far side is in reset, as seen in clk_apb, its counts read 0. A sticky bit (sof_error, underflow) is set when a new copy of its count is larger than the one before, and is cleared by writing 1. A reset of the count's own domain sets the count to 0 and does not set the sticky bit. After rst_apb_n the first copy only loads the count and sets no sticky bit.

The lane map is written to LANE_MAP_LO and LANE_MAP_HI and is in force only after a write of 1 to LANE_MAP_APPLY, which copies both halves to ACTIVE_MAP_LO and ACTIVE_MAP_HI and sends the 64-bit map to clk_tx as one word. The lanes switch between two clk_tx cycles, so no lane ever carries a mix of the two maps, and the map is in force at the pins within 16 clk_apb cycles after the apply's transfer ends. The map may repeat logical lanes. While clk_core or clk_tx is stopped, the times given above for CONTROL and the lane map count from its restart.

Without a lane reset, STATUS.apply_busy reads 1 from the end of an apply until its map is in force at the pins, and it reads 0 after rst_apb_n until the next apply. STATUS.core_in_reset and STATUS.tx_in_reset always show the reset states of clk_core and clk_tx, also right after rst_apb_n.

A table window access reads or writes one half of entry e of the table of slice TABLE_SLICE, with apb_pstrb selecting bytes. At +0, apb_pwdata[31:24] is table byte 0 and apb_pwdata[7:0] is table byte 3. At +4 the same bytes are table bytes 4 and 7. The access holds apb_pready low until clk_core has carried it out, which takes at most 8 clk_apb cycles while clk_core runs at 1.000 GHz.

Where requests meet
-------------------

Host table access against the prefetch
   The framer reads entry ``MFAS+1`` of each table once per frame, in the cycle in which word 717 (word 0 of row 4) passes the frame counter, and keeps it for the next frame. While the counter waits for alignment, it reads entry 0 in every cycle that the host does not use. A host read is carried out in the first clk_core cycle after its request arrives in which the framer does not read, and the framer always goes first and never waits. The table macros have no write mask, so a host write reads the entry in such a cycle and writes the merged entry in the next one.

Host write to the entry being read
   A host write to entry m of slice s is in force for the next frame with MFAS m if clk_core carried it out before the prefetch of that entry, and for the frame 256 frames later if after. A write whose APB transfer ended before word 717 of the frame with MFAS m-1 was taken is in force in the frame with MFAS m. One that started after that word was taken is in force 256 frames later. Between the two, either frame is allowed. For the first frame after alignment, the word with map_sof takes the place of word 717.

Host read against a host write
   APB transfers are carried out one at a time and in order, so a read returns the data of every write that ended before it.

Apply while a crossing is in flight
   A write to LANE_MAP_APPLY while STATUS.apply_busy is 1 holds apb_pready low until the crossing in flight has ended, and then applies the values of LANE_MAP_LO and LANE_MAP_HI as they are at that time. Nothing is lost. If STATUS.tx_in_reset rises while the write waits, it ends then with apb_pslverr and has no effect.

Access to a domain in reset
   A table window access while STATUS.core_in_reset is 1, and a write of 1 to LANE_MAP_APPLY while STATUS.tx_in_reset is 1, end in their first ACCESS cycle with apb_pslverr high and have no effect: the table is not written, a read returns 0, and the active map does not change. A table access that is in flight when the core enters reset, or starts before STATUS.core_in_reset shows that reset, either ends normally or ends with apb_pslverr, and in the second case a write may or may not have been carried out.

First access after a reset ends
   The register file stays in reset until the fourth or fifth rising clk_apb edge after rst_apb_n rises (see Resets). A transfer whose ACCESS phase falls in that time, or is under way when the register file enters reset, waits with apb_pready low and is then served normally against the reset values. Such a table write may also have been carried out on the slice selected before the reset. The first transfer after the register file has left reset is served without wait states. A table access or an apply in the first clk_apb cycle after STATUS.core_in_reset or STATUS.tx_in_reset has fallen is served normally. The first mapper word offered in the first clk_core cycle in which map_ready is high after a reset is taken.

Framing errors
   See Frame counter: counted, and the count does not move.

Overflow and underflow
   The buffer cannot overflow, since map_ready falls at the mark. An underflow is described under Lanes.

Resets
------

Each clock domain has its own reset pin, which may fall at any time, also while the clock is stopped. The pin clears the first stage of a synchronizer in its domain at once, and the domain's reset state rises at the second or third rising edge after the pin falls. It falls again at the fourth or fifth rising edge after the pin rises, so a pulse of any width gives the logic at least one cycle of reset. The reset state changes only on clock edges, and the logic of a domain is reset while it is high. map_ready and apb_pready are gated by the same state, so a port closes at the edge at which the logic behind it enters reset.

rst_core_n alone
   map_ready falls as the core enters reset. The frame counter, the overhead and BIP-8 state, the staging and the write pointers clear, SOF_ERROR_COUNT and FRAME_COUNT return to 0, and the core copy of CONTROL returns to its default until the register file sends it again. The read pointer clears and the lanes send zeros, after at most 8 lane words counted from the clk_core edge at which the core enters reset, also when the lanes were waiting to start. A core reset that finds fewer than 4 entries in a group can also count one underflow. After the core leaves reset and the exchange with clk_tx has ended, map_ready rises, the counter waits for the next map_sof, and the lanes start again at 32 entries.

rst_tx_n alone
   The read side, the lane outputs and the tx copy of the lane map clear, and UNDERFLOW_COUNT returns to 0. The core holds map_ready low and clears the write pointers and the staging. Words that were in the buffer or the pipeline are lost. After the exchange the core takes words again at the word of the frame where it stopped, and writes the buffer again from the first word whose index in the frame is a multiple of 4, so up to 3 more words are lost. From that word on every phase group has received the same number of increments, so the lanes restart together. The lane map in force is sent again, and the lanes start at 32 entries.

Lane outputs in a lane reset
   Every lane of tx_data is zero from the first rising clk_tx edge that samples the clk_tx reset state high, and stays zero while the state is high. After the state falls, the lanes send zeros until they restart as given for rst_tx_n alone, and no lane word that was read from the buffer before the reset reaches tx_data after it. In test mode the reset state is rst_tx_n itself, so the lanes clear at the first rising clk_tx edge at which rst_tx_n is low, also when the pulse covers only that edge. Release 1.0 (commit cf95e0e) sends one lane word at the edge after such a one-edge pulse if the lanes were sending. Release 1.1 does not.

rst_apb_n alone
   Every register returns to its reset value, and CONTROL and the active lane map are sent to clk_core and clk_tx, so that what is read back is what is in force. FRAME_COUNT, SOF_ERROR_COUNT, UNDERFLOW_COUNT and STATUS.aligned read their reset values in the first two clk_apb cycles after the register file has left reset, and are renewed from the far side after that. The table contents keep their values. Traffic continues, with the defaults in force once they arrive. An apply or a CONTROL write that ended less than 16 or 20 clk_apb cycles, respectively, before the register file entered reset may never take effect.

The exchange
   Each side of the lane buffer raises a request as it enters reset and holds it until the other side has acknowledged it, even if its own reset has ended by then. The other side clears its half while it sees the request, and each side restarts only once both requests and both acknowledges have fallen. A reset of either side that is shorter than the other side's clock period is therefore never missed, and both halves restart empty and in step. The links that carry CONTROL and the active lane map run continually and carry the value on every transfer, so a copy that a short reset returned to its default is restored within one transfer, whether or not the register file saw the reset. After any reset, each logical lane's stream resumes as an unbroken part of its own sequence, with no lane word lost or repeated after the first one sent.

Test
----

In functional operation test_mode and scan_en are 0. With scan_en 1, the flip-flops form eight chains from scan_in[n] to scan_out[n], clocked by their own clocks at 10 ns. test_mode selects the reset pins as the reset states directly, bypassing the synchronizers, so that resets can be controlled during test. In test mode a reset pulse must cover a rising edge of its own clock. The scan chains are inserted by the physical flow; in the RTL scan_out is 0.
