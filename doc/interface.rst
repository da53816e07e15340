ASMRX interface
===============

ASMRX is a hard macro with a core clock (``clk``, 120 MHz) and an APB clock
(``pclk``, 50 MHz) that are asynchronous to each other. Samples enter on
eight AXI4-Stream inputs, decoded messages leave on one AXI4-Stream output,
and configuration and status use APB3. This document gives everything that
is seen at the ports and registers, so that the block can be verified from
it.

Ports
-----

Every timed input and output has a register at its pin, with the exception
of ``m_axis_tready``, which drives the enables of the message output
registers directly. Budgets count from the mean clock arrival at the
registers.

=====================  ====  =====  =====  ==========================================
port                   dir   clock  edge   function
=====================  ====  =====  =====  ==========================================
clk                    in           north  core clock
rst_n                  in           north  core reset, active low, asynchronous
pclk                   in           north  APB clock
presetn                in           north  APB reset, active low, asynchronous
s_axis_tdata[255:0]    in    clk    west   samples, stream i in bits 32i+31:32i
s_axis_tvalid[7:0]     in    clk    west   one valid a stream
s_axis_tready[7:0]     out   clk    west   one ready a stream
slot_strobe            in    clk    north  one cycle a slot
m_axis_tdata[31:0]     out   clk    south  message beats
m_axis_tvalid          out   clk    south
m_axis_tlast           out   clk    south  last beat of a message
m_axis_tready          in    clk    south
apb_paddr[11:0]        in    pclk   north
apb_psel               in    pclk   north
apb_penable            in    pclk   north
apb_pwrite             in    pclk   north
apb_pwdata[31:0]       in    pclk   north
apb_prdata[31:0]       out   pclk   north  registered
apb_pready             out   pclk   north
apb_pslverr            out   pclk   north
irq                    out   pclk   north  interrupt, active high
scan_en                in           north  scan shift enable, 0 in function
test_mode              in           north  test mode, 0 in function
scan_in[7:0]           in           north  scan chain inputs
scan_out[7:0]          out          north  scan chain outputs
=====================  ====  =====  =====  ==========================================

.. include:: interface/streams.rst

.. include:: interface/registers.rst

.. include:: interface/resets.rst
