Hamadan-FDE interface
=====================

This is what a user of ``hamadan_fde`` sees at its ports and through its registers,
in enough detail to verify the block from outside. The function behind it is in the
specification.

Ports
-----

================================ ===== ======= ===== =====================================
Port                             Dir   Clock   Edge  Meaning
================================ ===== ======= ===== =====================================
clk_dsp                          in            north engine clock, 120 MHz (125 after ECO)
hclk                             in            north AHB-Lite clock, 50 MHz, asynchronous
dsp_rst_n                        in            north engine reset, active low
hresetn                          in    hclk    north AHB reset, active low, released on hclk
s_axis_tvalid                    in    clk_dsp west  sample valid
s_axis_tready                    out   clk_dsp west  sample accepted
s_axis_tdata[47:0]               in    clk_dsp west  b0 I 11:0, b0 Q 23:12, b1 I 35:24, b1 Q 47:36
s_axis_tuser                     in    clk_dsp west  first sample of a training segment
m_axis_tvalid                    out   clk_dsp east  symbol valid
m_axis_tready                    in    clk_dsp east  symbol taken
m_axis_tdata[15:0]               out   clk_dsp east  soft 11:0, decision 14:12, training 15
m_axis_tlast                     out   clk_dsp east  last symbol of a block
m_axis_tuser                     out   clk_dsp east  first symbol of a block
hsel, haddr[15:0], htrans[1:0],  in    hclk    north AHB-Lite address phase
hwrite, hsize[2:0], hready
hwdata[31:0]                     in    hclk    north AHB-Lite write data
hreadyout, hresp, hrdata[31:0]   out   hclk    north AHB-Lite response
irq                              out   hclk    north interrupt, active high level
scan_en, test_mode               in    both    south scan shift controls, low in use
scan_in[15:0]                    in    both    south scan chain inputs
scan_out[15:0]                   out   both    south scan chain outputs
================================ ===== ======= ===== =====================================

Registers
---------

Every register is 32 bits wide at a word address. Only word transfers (``hsize`` = 2)
to aligned addresses are accepted. Reads of bits not listed return 0.

======= ============== ===== ============== ===========================================
Address Name           Type  Reset          Fields
======= ============== ===== ============== ===========================================
0x0000  ID             RO    0x46444531     identification
0x0004  CTRL           RW    0              EST_ENABLE 0, DFE_ADAPT 1
0x0008  STATUS         RO    0              INIT_BUSY 0, EST_BUSY 1, BIN_BUSY 2,
                                            DFE_BUSY 3, BLOCK_COUNT 31:16
0x000C  TRAIN          RW    0x0100_0242    LEN 9:0 (578), OFFSET 25:16 (256)
0x0010  TRAIN_PERIOD   RW    0              PERIOD 23:0, in samples, 0 for none
0x0014  DELAY          RW    32             D 7:0
0x0018  SIGMA2         RW    0x0010_0000    noise variance, 32 bits, floor 2^20 in use
0x001C  EST            RW    0x0000_0D04    SMOOTH 2:0 (4), REF 11:8 (13)
0x0020  LEVEL          RW    0x0000_0406    SHIFT 3:0 (6), STEP 15:8 (4)
0x0024  IRQ_STATUS     W1C   0              BLOCK_DONE 0, TRAIN_DONE 1, INIT_DONE 2
0x0028  IRQ_ENABLE     RW    0              same bits as IRQ_STATUS
======= ============== ===== ============== ===========================================

A write of ``TRAIN.LEN`` outside 64 to 578 stores the nearest bound, and a write of
``LEVEL.SHIFT`` outside 4 to 9 likewise. ``irq`` is high while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``.

Memory windows
--------------

Each window holds one 32-bit word per bin, with I in bits 15:0 and Q in bits 31:16.

============== ============== ==========================================
Address        Window         Contents
============== ============== ==========================================
0x1000-0x1FFC  REF            reference spectrum ``R[k]`` at 0x1000 + 4k
0x2000-0x2FFC  EMEM0          smoothed estimate ``E0[k]``
0x3000-0x3FFC  EMEM1          smoothed estimate ``E1[k]``
0x4000-0x4FFC  WMEM0          weight ``W0[k]``
0x5000-0x5FFC  WMEM1          weight ``W1[k]``
0x6000-0x60FC  TAPS           canceller tap ``b_i`` at 0x6000 + 4(i - 1),
                              bits 15:0, read back sign-extended
============== ============== ==========================================

Any other address reads 0 and ignores writes, with an OKAY response.
