// The fabric's copy of the core reset, cleared at once by the core's reset synchronizer, feeds the
// D inputs of two fclk flops.
module mkl_top (clk, rst_n, fclk, frst_n, start, hreadyout);
  input clk;
  input rst_n;
  input fclk;
  input frst_n;
  input start;
  output hreadyout;
  wire tie_high;
  wire core_hold;
  wire core_stage1;
  wire core_in_reset_q;
  wire core_reset_n;
  wire fabric_hold;
  wire fabric_stage1;
  wire core_in_reset;
  wire core_running;
  wire fclk_buffered;
  wire gated_fclk;
  wire req_next;
  wire req_n;
  wire tail_n;
  wire started_n;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));

  // core reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage1  (.CLK(clk), .D(tie_high), .RESETN(rst_n), .SETN(tie_high),
    .QN(core_hold));
  INVx1_ASAP7_75t_R core_stage1_invert (.A(core_hold), .Y(core_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage2  (.CLK(clk), .D(core_stage1), .RESETN(rst_n), .SETN(tie_high),
    .QN(core_in_reset_q));
  INVx1_ASAP7_75t_R core_reset_invert (.A(core_in_reset_q), .Y(core_reset_n));
  DFFHQNx1_ASAP7_75t_R \u_start_core.started  (.CLK(clk), .D(start), .QN(started_n));

  // fabric copy of the core reset
  DFFASRHQNx1_ASAP7_75t_R \u_ahb_regs.u_core_reset_sync.stage1  (.CLK(fclk), .D(tie_high),
    .RESETN(core_reset_n), .SETN(tie_high), .QN(fabric_hold));
  INVx1_ASAP7_75t_R fabric_stage1_invert (.A(fabric_hold), .Y(fabric_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_ahb_regs.u_core_reset_sync.stage2  (.CLK(fclk), .D(fabric_stage1),
    .RESETN(core_reset_n), .SETN(tie_high), .QN(core_in_reset));

  // fabric flops that read the copy, one behind a clock gate
  BUFx2_ASAP7_75t_R fclk_buffer (.A(fclk), .Y(fclk_buffered));
  ICGx1_ASAP7_75t_R \u_ahb_regs.u_clock_gate.u_icg  (.CLK(fclk_buffered), .ENA(frst_n), .SE(tie_high),
    .GCLK(gated_fclk));
  INVx1_ASAP7_75t_R core_running_invert (.A(core_in_reset), .Y(core_running));
  AND2x2_ASAP7_75t_R req_gate (.A(core_running), .B(frst_n), .Y(req_next));
  DFFHQNx1_ASAP7_75t_R \u_ahb_regs.req  (.CLK(gated_fclk), .D(req_next), .QN(req_n));
  DFFHQNx1_ASAP7_75t_R \u_ahb_regs.reset_tail[0]  (.CLK(fclk), .D(core_in_reset), .QN(tail_n));
  OR2x2_ASAP7_75t_R ready_gate (.A(req_n), .B(frst_n), .Y(hreadyout));
endmodule
