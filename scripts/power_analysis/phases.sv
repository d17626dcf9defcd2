`timescale 1ns/1ps

// Workload bench with a window marker on the frame phases seen at the ports
module phases_top;
  import "DPI-C" function void phases_mark(input int phase);
  import "DPI-C" function void phases_finish();

  tgm_tb bench ();

  localparam int IDLE = 0;
  localparam int INTAKE = 1;
  localparam int SWEEP = 2;
  localparam int MERGE = 3;

  int phase = IDLE;
  longint cycles [4] = '{default: 0};
  longint points [4] = '{default: 0};
  bit frame_open = 0;
  bit last_taken = 0;
  bit irq_before = 0;

  // Phase of the cycle ending at this edge, from the values that the core samples
  always @(posedge bench.clk_core) begin
    automatic int next = phase;
    automatic bit taken = bench.pt_valid && bench.pt_ready;
    automatic bit map_done = bench.apb_irq && !irq_before;
    cycles[phase]++;
    if (taken) points[phase]++;
    irq_before = bench.apb_irq;

    // A point may be taken in the cycle in which pt_ready returns
    if (phase == SWEEP && bench.pt_ready) begin
      frame_open = 0;
      last_taken = 0;
    end
    if (taken) frame_open = 1;
    if (taken && bench.pt_last) last_taken = 1;

    case (phase)
      IDLE, INTAKE:
        if (last_taken) next = SWEEP;
        else if (frame_open) next = INTAKE;
      SWEEP:
        if (bench.pt_ready) next = MERGE;
      MERGE:
        if (map_done) next = last_taken ? SWEEP : frame_open ? INTAKE : IDLE;
      default: ;
    endcase

    if (next != phase) begin
      $display("PHASES %0.1f ns: %0d to %0d", $realtime, phase, next);
      phases_mark(next);
      phase = next;
    end
  end

  final begin
    $display("PHASES cycles idle %0d intake %0d sweep %0d merge %0d", cycles[IDLE], cycles[INTAKE], cycles[SWEEP], cycles[MERGE]);
    $display("PHASES points idle %0d intake %0d sweep %0d merge %0d", points[IDLE], points[INTAKE], points[SWEEP], points[MERGE]);
    phases_finish();
  end
endmodule
