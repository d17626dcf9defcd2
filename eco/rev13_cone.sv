// Revision 1.3 next-state logic between nets of the release 1.3 base, which
// the metal-only stage maps onto spare cells and wires in. Its inputs are
// register outputs, ports and the old next state of the two changed base
// flip-flops, and its outputs drive the spare flip-flops and those two.
// IRQ_ENABLE[2] takes apb_pwdata[2] directly behind its clock gate, so it
// needs no logic here.

module tgm_rev13_cone (
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic        apb_pwdata_2,
  input  logic        apb_pready,
  input  logic        status_request_seen,
  input  logic        status_ack,
  input  logic        irq_next_base,
  input  logic        prdata_2_next_base,
  input  logic        irq_status_2,
  input  logic        irq_enable_2,
  output logic        irq_status_2_next,
  output logic        irq_next,
  output logic        prdata_2_next,

  input  logic [15:0] frame_dropped,
  input  logic        merge_done,
  input  logic        status_load,
  input  logic        sweep_dropped,
  input  logic        dropped_pending,
  input  logic        status_hold_dropped,
  output logic        sweep_dropped_next,
  output logic        dropped_pending_next,
  output logic        status_hold_dropped_next
);

  // APB decode
  logic low_page;
  logic write_cycle;
  logic read_setup;
  logic select_irq_enable;
  logic select_irq_status;
  logic write_irq_enable;
  logic write_irq_status;
  logic status_capture;
  logic irq_enable_2_next;

  assign low_page          = apb_paddr[11:4] == 8'h00;
  assign select_irq_enable = low_page & apb_paddr[3] & ~apb_paddr[2];
  assign select_irq_status = low_page & apb_paddr[3] & apb_paddr[2];
  assign write_cycle       = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign read_setup        = apb_psel & ~(apb_penable & apb_pready) & ~apb_pwrite;
  assign write_irq_enable  = write_cycle & select_irq_enable;
  assign write_irq_status  = write_cycle & select_irq_status;
  assign status_capture    = status_request_seen & ~status_ack;

  // Interrupt bit 2
  // The base's apb_irq next state already holds bits 0 and 1, and its read
  // data bit 2 is 0 at both interrupt addresses, so each gains one OR term.
  assign irq_status_2_next = (irq_status_2 & ~(write_irq_status & apb_pwdata_2)) | (status_capture & status_hold_dropped);
  assign irq_enable_2_next = write_irq_enable ? apb_pwdata_2 : irq_enable_2;
  assign irq_next          = irq_next_base | (irq_status_2_next & irq_enable_2_next);
  assign prdata_2_next     = prdata_2_next_base
                           | (read_setup & ((select_irq_enable & irq_enable_2) | (select_irq_status & irq_status_2)));

  // Core side
  // The status holding register loads on status_load through a multiplexer,
  // because the spare clock gate of its cluster runs free for dropped_pending.
  assign sweep_dropped_next       = |frame_dropped;
  assign dropped_pending_next     = (merge_done & sweep_dropped) | (dropped_pending & ~status_load);
  assign status_hold_dropped_next = status_load ? dropped_pending : status_hold_dropped;

endmodule
