// Top-level bench with a mac_tx gap monitor

`timescale 1ns / 1ps

module mac_tx_gap_tb;

  ncm_engine_tb bench ();

  longint gap_cycles;
  longint gap_frames;
  longint frame_beats;
  bit in_frame;
  bit gap_in_frame;

  initial begin
    gap_cycles = 0;
    gap_frames = 0;
    frame_beats = 0;
    in_frame = 0;
    gap_in_frame = 0;
  end

  // Count cycles without tvalid between the first and the last beat of a frame.
  // A reset of either domain ends the frame, since the bench then cuts it.
  always @(posedge bench.mac_clk) begin
    if (!bench.mac_rst_n || !bench.core_rst_n) begin
      in_frame <= 0;
      gap_in_frame <= 0;
    end else if (bench.mac_tx_tvalid && bench.mac_tx_tready) begin
      frame_beats <= frame_beats + 1;
      if (bench.mac_tx_tlast) begin
        if (gap_in_frame) gap_frames <= gap_frames + 1;
        in_frame <= 0;
        gap_in_frame <= 0;
      end else begin
        in_frame <= 1;
      end
    end else if (in_frame && !bench.mac_tx_tvalid) begin
      gap_cycles <= gap_cycles + 1;
      gap_in_frame <= 1;
    end
  end

  final begin
    $display("[gaps] %0d mac_tx beats, %0d frames with a gap", frame_beats, gap_frames);
    $display("FIGURE mac_tx_gap_cycles %0d", gap_cycles);
  end

endmodule
