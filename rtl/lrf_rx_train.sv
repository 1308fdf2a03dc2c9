module lrf_rx_train
  import lrf_pkg::*;
#(
  parameter int SKEW = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             active,
  input  logic             healthy,
  input  logic             clear,
  input  logic             searching,
  input  logic             first_mark,
  input  logic [7:0]       checksum,
  input  logic [LANES-1:0] lanes,
  input  logic             fv,
  output logic [LANES-1:0] aligned_lanes,
  output logic             aligned_fv,
  output logic             link_down,
  output logic             marked,
  output logic             trained,
  output logic             train_error
);

  localparam logic [3:0] SKEW_LIMIT = 4'(SKEW);

  // lane history and link-down
  logic fv_prev;
  logic zero_prev;
  logic all_ones;
  logic all_zero;

  assign all_ones = healthy ? &lanes : &lanes[7:0];
  assign all_zero = healthy ? ~|lanes : ~|lanes[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fv_prev <= 1'b0;
      zero_prev <= 1'b0;
      link_down <= 1'b0;
    end else begin
      fv_prev <= fv;
      zero_prev <= all_zero;
      link_down <= active & fv & fv_prev;
    end
  end

  // Beats of an earlier flit can still arrive on the data lanes after the
  // frame-valid lane has gone down. The data marker search therefore starts
  // only SKEW cycles after this group's own link-down.
  logic down_seen;
  logic [3:0] arm_count;
  logic data_armed;

  assign data_armed = down_seen & (arm_count == SKEW_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      down_seen <= 1'b0;
      arm_count <= '0;
    end else if (clear) begin
      down_seen <= 1'b0;
      arm_count <= '0;
    end else if (searching) begin
      if (fv & fv_prev) begin
        down_seen <= 1'b1;
      end
      if (down_seen & ~data_armed) begin
        arm_count <= arm_count + 4'd1;
      end
    end
  end

  // marker search
  logic hunting;
  logic data_mark;
  logic fv_mark;
  logic data_seen;
  logic fv_seen;
  logic data_known;
  logic fv_known;
  logic [3:0] separation;
  logic [3:0] gap;
  logic [3:0] window;
  logic offset_error;
  logic window_error;
  logic found;

  assign hunting = searching & ~marked & ~train_error;
  assign data_mark = hunting & data_armed & ~data_seen & all_ones & zero_prev;
  assign fv_mark = hunting & down_seen & ~fv_seen & fv & ~fv_prev;
  assign data_known = data_seen | data_mark;
  assign fv_known = fv_seen | fv_mark;
  assign gap = (data_seen | fv_seen) ? separation : 4'd0;
  assign offset_error = hunting & (data_known ^ fv_known) & (gap == SKEW_LIMIT);
  assign window_error = hunting & first_mark & (window == SKEW_LIMIT);
  assign found = hunting & data_known & fv_known & ~window_error;

  // alignment taps, one-hot delay of each lane set
  logic [SKEW:0] data_tap;
  logic [SKEW:0] fv_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_seen <= 1'b0;
      fv_seen <= 1'b0;
      separation <= '0;
      window <= '0;
      marked <= 1'b0;
      data_tap <= (SKEW+1)'(1);
      fv_tap <= (SKEW+1)'(1);
    end else if (clear) begin
      data_seen <= 1'b0;
      fv_seen <= 1'b0;
      separation <= '0;
      window <= '0;
      marked <= 1'b0;
      data_tap <= (SKEW+1)'(1);
      fv_tap <= (SKEW+1)'(1);
    end else begin
      if (searching & first_mark & (window != SKEW_LIMIT)) begin
        window <= window + 4'd1;
      end
      if (hunting) begin
        data_seen <= data_known;
        fv_seen <= fv_known;
        if (data_known | fv_known) begin
          separation <= gap + 4'd1;
        end
      end
      if (found) begin
        marked <= 1'b1;
        if (data_seen) begin
          data_tap <= (SKEW+1)'(1) << gap;
        end
        if (fv_seen) begin
          fv_tap <= (SKEW+1)'(1) << gap;
        end
      end
    end
  end

  // checksum on the aligned frame-valid lane at marker + 2 + 2i
  // A wrong bit, or a high odd cycle, counts only if the lane is low in the
  // next cycle, because a lane high in two cycles is a link-down that the
  // merger handles, not a checksum error.
  logic [4:0] check_count;
  logic checking;
  logic even_slot;
  logic odd_slot;
  logic [2:0] bit_index;
  logic suspect;
  logic pending;
  logic mismatch;

  assign checking = marked & ~trained & ~train_error;
  assign even_slot = ~check_count[0] & (check_count >= 5'd2) & (check_count <= 5'd16);
  assign odd_slot = check_count[0] & (check_count >= 5'd3);
  assign bit_index = 3'(check_count[4:1] - 4'd1);
  assign suspect = checking & ((even_slot & (aligned_fv != checksum[bit_index])) | (odd_slot & aligned_fv));
  assign mismatch = checking & pending & ~aligned_fv;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_count <= '0;
      pending <= 1'b0;
      trained <= 1'b0;
      train_error <= 1'b0;
    end else if (clear) begin
      check_count <= '0;
      pending <= 1'b0;
      trained <= 1'b0;
      train_error <= 1'b0;
    end else begin
      if (found) begin
        check_count <= 5'd1;
      end else if (checking & (check_count != 5'd18)) begin
        check_count <= check_count + 5'd1;
      end
      pending <= suspect;
      if (checking & (check_count == 5'd18) & ~pending) begin
        trained <= 1'b1;
      end
      if (offset_error | window_error | mismatch) begin
        train_error <= 1'b1;
      end
    end
  end

  // delay lines
  if (SKEW > 0) begin : delay
    logic [LANES-1:0] data_line [SKEW];
    logic [SKEW-1:0] fv_line;
    logic data_shift;
    logic fv_shift;

    // only the delayed set keeps shifting once aligned
    assign data_shift = active & (~marked | ~data_tap[0]);
    assign fv_shift = active & (~marked | ~fv_tap[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < SKEW; k++) begin
          data_line[k] <= '0;
        end
      end else if (data_shift) begin
        data_line[0] <= lanes;
        for (int k = 1; k < SKEW; k++) begin
          data_line[k] <= data_line[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fv_line <= '0;
      end else if (fv_shift) begin
        fv_line[0] <= fv;
        for (int k = 1; k < SKEW; k++) begin
          fv_line[k] <= fv_line[k-1];
        end
      end
    end

    always_comb begin
      aligned_lanes = lanes & {LANES{data_tap[0]}};
      aligned_fv = fv & fv_tap[0];
      for (int k = 1; k <= SKEW; k++) begin
        aligned_lanes = aligned_lanes | (data_line[k-1] & {LANES{data_tap[k]}});
        aligned_fv = aligned_fv | (fv_line[k-1] & fv_tap[k]);
      end
    end
  end else begin : direct
    assign aligned_lanes = lanes;
    assign aligned_fv = fv;

    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = ^{data_tap, fv_tap};
    // verilator lint_on UNUSEDSIGNAL
  end

endmodule
