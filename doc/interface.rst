foix-hce interface
==================

Every link and management channel is valid/ready with one message a beat. A
beat moves on a rising edge of its clock at which both valid and ready are
high. Every channel is registered at the block boundary on both sides, so no
input port reaches an output port through logic alone. An output channel
holds its message and valid until ready is seen. The encodings are those of
hce_pkg and the tables below.

Ports
-----

.. list-table:: Link ingress (west edge, core_clk)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - d2h_req_valid, d2h_req_ready
     - 1, 1
     - D2H request handshake
   * - d2h_req_opcode
     - 5
     - RdCurr 01h, RdOwn 02h, RdShared 03h, RdAny 04h, RdOwnNoData 05h,
       CleanEvict 09h, DirtyEvict 0Ah, CleanEvictNoData 0Bh
   * - d2h_req_cqid
     - 12
     - device's tag, returned in GO and data
   * - d2h_req_nt
     - 1
     - non-temporal hint, ignored
   * - d2h_req_addr
     - 46 (51:6)
     - line address
   * - d2h_rsp_valid, d2h_rsp_ready
     - 1, 1
     - D2H response handshake
   * - d2h_rsp_opcode
     - 5
     - RspSHitSE 01h, RspIHitI 04h, RspIHitSE 05h, RspVHitV 06h, RspSFwdM
       07h, RspIFwdM 0Fh, RspVFwdV 16h
   * - d2h_rsp_uqid
     - 12
     - entry index of the snoop answered
   * - d2h_data_valid, d2h_data_ready
     - 1, 1
     - D2H data handshake
   * - d2h_data_uqid
     - 12
     - entry index of the snoop or pull
   * - d2h_data_bogus, d2h_data_poison
     - 1, 1
     - CXL Bogus and Poison
   * - d2h_data_payload
     - 512
     - the line, byte 0 in bits 7:0
   * - bisnp_valid, bisnp_ready
     - 1, 1
     - BISnp handshake
   * - bisnp_opcode
     - 4
     - BISnpCur 0h, BISnpData 1h, BISnpInv 2h
   * - bisnp_bitag
     - 12
     - device's tag, returned in BIRsp
   * - bisnp_addr
     - 46 (51:6)
     - line address

.. list-table:: Link egress (north edge, core_clk)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - h2d_req_valid, h2d_req_ready
     - 1, 1
     - H2D request (snoop) handshake
   * - h2d_req_opcode
     - 3
     - SnpData 1h, SnpInv 2h
   * - h2d_req_uqid
     - 12
     - entry index; the response and data come back with it
   * - h2d_req_addr
     - 46 (51:6)
     - line address
   * - h2d_rsp_valid, h2d_rsp_ready
     - 1, 1
     - H2D response handshake
   * - h2d_rsp_opcode
     - 4
     - GO 4h, GO_WritePull 5h, GO_WritePull_Drop 8h
   * - h2d_rsp_rspdata
     - 12
     - the GO state in bits 3:0 (I 0011, S 0001, E 0010, Error 0100), the
       entry index for GO_WritePull, and 0 for GO_WritePull_Drop
   * - h2d_rsp_rsppre
     - 2
     - always 0
   * - h2d_rsp_cqid
     - 12
     - CQID of the device request
   * - h2d_data_valid, h2d_data_ready
     - 1, 1
     - H2D data handshake
   * - h2d_data_cqid
     - 12
     - CQID of the device request
   * - h2d_data_goerr, h2d_data_poison
     - 1, 1
     - GO-Err (with a zero payload), poison (always 0)
   * - h2d_data_payload
     - 512
     - the line at its version
   * - birsp_valid, birsp_ready
     - 1, 1
     - BIRsp handshake
   * - birsp_opcode
     - 4
     - BIRspI 0h, BIRspS 1h, BIRspE 2h
   * - birsp_bitag
     - 12
     - BITag of the BISnp

.. list-table:: Management, clocks, resets and test
   :header-rows: 1

   * - port
     - edge
     - meaning
   * - mgmt_in_valid, mgmt_in_ready, mgmt_in_data[31:0], mgmt_in_last
     - south
     - request packets, on mgmt_clk
   * - mgmt_out_valid, mgmt_out_ready, mgmt_out_data[31:0], mgmt_out_last
     - south
     - answer packets, on mgmt_clk
   * - core_clk, core_rst_n
     - south
     - 800 MHz clock and its active-low reset
   * - mgmt_clk, mgmt_rst_n
     - south
     - 250 MHz clock, asynchronous to core_clk, and its active-low reset
   * - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - east
     - test controls and the eight scan chains; 0 in functional use

Fixed stage counts
------------------

Edges are numbered on core_clk. A beat taken at edge *k* is held in a
register in the cycle after edge *k*. Without contention, a device request
or BISnp taken at edge *k* goes through three fixed spans:

.. list-table::
   :header-rows: 1

   * - span
     - edges
     - registers
   * - ingress
     - 2
     - boundary register (loaded at *k*), decode register (*k* + 1), S0
       register (*k* + 2)
   * - lookup
     - 4
     - S1, S2 and S3 registers, and the registered hit way and state
       (*k* + 6)
   * - egress
     - 3
     - the S4 decision enters the egress queue at *k* + 7, the output
       register at *k* + 8, and the message can be taken at *k* + 9

The GO of an uncontended device read can therefore be taken at edge *k* + 9
+ *w*, and its data at the same edge, where *w* is 1 when the bank phase
delays the issue and 0 otherwise. The lookup figure is the measured span
less 5 and less *w*.

The phase is 0 in the first cycle in which the internal core reset is low
and toggles every cycle. With core_rst_n first sampled high at edge *r*,
that is the cycle after edge *r* + 2, so the phase in the cycle after edge
*n* is (*n* - *r* - 2) mod 2. A bank-*b* transaction can be in S0 only in a
cycle whose phase is not *b*.

After the release, the sweep takes 256 cycles, and every link ready stays
low until it is done. The link readies can first take a beat at edge
*r* + 261.

Every link ready is low in each cycle in which the internal core reset is
high, and mgmt_in_ready in each cycle in which the internal management reset
is high. With core_rst_n first sampled low at edge *e*, that is from the
cycle after edge *e* + 2, and with mgmt_rst_n first sampled low at mgmt_clk
edge *m*, from the cycle after edge *m* + 2. The output valids fall with the
internal reset, at edge *e* + 3 (*m* + 3 for mgmt_out_valid), so a message
offered before the reset can still be taken at that edge.

Management packets
------------------

A request packet is one header word, followed by one data word for a write,
with last on the final word. The header holds the operation in bits 31:28
(1 write, 2 read) and the register's byte address in bits 11:0 (word
aligned). Bits 27:12 are ignored. A misaligned or unknown address, and a
write to a read-only register, are answered with status 2 and change
nothing.

Every request gets one answer packet. A write is answered with one status
word. A read is answered with the status word and then the data word. The
status word echoes bits 31:28 and 11:0 of the header, holds 0 in bits 23:12
and carries a status in bits 27:24: 0 done, 1 unknown operation or bad
length, 2 unknown register, 3 the core was in reset or was reset during the
access. An answer with a status other than 0 is one word long. A request
whose last flag comes early or late is read to its last word and then
answered with status 1.

Registers
---------

All registers are 32 bits wide, in the core_clk domain, and cleared by the
core reset. Reading a write-only bit gives 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 000h
     - ID
     - R
     - 4843_4501h
   * - 004h
     - CONTROL
     - RW
     - bit 0 clears the counters and the log (self-clearing); bits 11:8
       enable agents 0 to 3
   * - 008h
     - STATUS
     - R
     - bit 0 sweep done; bits 7:4 agents done
   * - 00Ch
     - TIMEOUT
     - RW
     - bits 15:0 entry timeout in cycles, 0 for none
   * - 040h + 20h r
     - REGION r BASE_LO, BASE_HI
     - RW
     - 40h + 20h r: A[37:6]; 44h + 20h r: A[51:38] in bits 13:0
   * - 048h + 20h r
     - REGION r MASK_LO, MASK_HI
     - RW
     - the mask over A[51:6], laid out as the base
   * - 050h + 20h r
     - REGION r CONTROL
     - RW
     - bit 0 enable
   * - 200h + 40h a
     - AGENT a OFFSET_LO, OFFSET_HI
     - RW
     - 200h + 40h a and 204h + 40h a: line offset within the region, laid
       out as a region base
   * - 208h + 40h a
     - AGENT a STRIDE
     - RW
     - bits 15:0 stride in lines
   * - 20Ch + 40h a
     - AGENT a COUNT
     - RW
     - bits 15:0 transactions to issue, 0 for no end
   * - 210h + 40h a
     - AGENT a MIX
     - RW
     - bits 3:0, 7:4 and 11:8 weights of Read, RdOwn and Evict
   * - 214h + 40h a
     - AGENT a CONFIG
     - RW
     - bits 15:0 LFSR seed, bits 18:16 region
   * - 400h + 4 n
     - COUNTER n
     - R
     - n = 0 to 7 messages of d2h_req, d2h_rsp, d2h_data, bisnp, h2d_req,
       h2d_rsp, h2d_data, birsp; 8 errors; 9 cycles; 10 transactions; 11
       longest entry life in cycles, saturating at FFFFh; 12 events
       dropped, for any reason.
       CONTROL bit 0 clears them all and the held log record
   * - 480h
     - LOG_STATUS
     - R
     - bits 15:0 records held, bits 30:16 events dropped because the log
       was full (saturating at 7FFFh), bit 31 empty
   * - 484h
     - LOG_DATA_LO
     - R
     - reading it takes the oldest record out of the log and returns bits
       31:0; on an empty log it returns 0 and LOG_DATA_HI reads 0 after it
   * - 488h
     - LOG_DATA_HI
     - R
     - bits 63:32 of the record last taken out

An address A[51:6] lies in region *r* when the region is enabled and
``(A ^ base) & mask`` is zero. An address that lies in no enabled region is
a no-match.

Region and agent registers are written only while no enabled agent uses them
and no link request for their addresses is in flight. The outcome of other
writes is not specified.

Agent streams
-------------

Agent *a* issues transaction *i* (from 0) at the line address
``base | ((offset + i * stride) & ~mask)`` of its region, over A[51:6]. Its
operation comes from a 16-bit Fibonacci LFSR (x^16 + x^14 + x^13 + x^11 +
1, loaded with the seed, or with 1 when the seed is 0), which steps once a
transaction as ``s = {s[0] ^ s[2] ^ s[3] ^ s[5], s[15:1]}``. With *x* the LFSR's bits 3:0 before the step and *r*, *o*, *e*
the weights of Read, RdOwn and Evict, the operation is Read when *x* < *r*
or *o* + *e* = 0, else RdOwn when *x* < *r* + *o* or *e* = 0, else Evict. A
single nonzero weight therefore gives a single operation. An agent runs while it
is enabled, its region is enabled and the sweep is done, and stops after
COUNT transactions, which sets its done bit until it is disabled. An agent
that is disabled and enabled again starts a new stream at transaction 0,
with the LFSR loaded from the seed.
