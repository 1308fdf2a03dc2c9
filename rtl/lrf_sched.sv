module lrf_sched
  import lrf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [MAP_BITS-1:0]   map,
  output logic [2*GROUPS-1:0]   mode,
  output logic [GROUPS-1:0]     fv_on_ctrl,
  output logic [3:0]            ctrl_lanes,
  output logic [4:0]            weight,
  output logic [3*SCHED_ENTRIES-1:0] sched_table,
  output logic [7:0]            checksum
);

  function automatic logic [4:0] count_failed(input logic [BONDS-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < BONDS; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [7:0] crc8(input logic [MAP_BITS-1:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 0; i < MAP_BITS; i++) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // stage 1: failed counts, modes and checksum
  logic [3:0] lanes_now;
  logic [2*GROUPS-1:0] mode_now;
  logic [GROUPS-1:0] on_ctrl_now;

  always_comb begin
    logic [4:0] ctrl_failed;
    logic [4:0] failed;
    ctrl_failed = count_failed({8'b0, map[MAP_BITS-1:GROUPS*BONDS]});
    lanes_now = (ctrl_failed <= 5'd2) ? 4'd8 : 4'(5'd10 - ctrl_failed);
    for (int g = 0; g < GROUPS; g++) begin
      failed = count_failed(map[BONDS*g +: BONDS]);
      on_ctrl_now[g] = (4'(g) < lanes_now);
      if (on_ctrl_now[g]) begin
        if (failed <= 5'd2) begin
          mode_now[2*g +: 2] = MODE_HEALTHY;
        end else if (failed <= 5'd10) begin
          mode_now[2*g +: 2] = MODE_FALLBACK;
        end else begin
          mode_now[2*g +: 2] = MODE_DOWN;
        end
      end else begin
        mode_now[2*g +: 2] = (failed <= 5'd9) ? MODE_FALLBACK : MODE_DOWN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
      fv_on_ctrl <= '0;
      ctrl_lanes <= '0;
      checksum <= '0;
    end else begin
      mode <= mode_now;
      fv_on_ctrl <= on_ctrl_now;
      ctrl_lanes <= lanes_now;
      checksum <= crc8(map);
    end
  end

  // stage 2: schedule table from the registered modes
  logic [3*SCHED_ENTRIES-1:0] table_now;
  logic [4:0] weight_now;

  always_comb begin
    logic [4:0] position;
    table_now = '0;
    position = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (mode[2*g +: 2] != MODE_DOWN) begin
        table_now[3*position[3:0] +: 3] = 3'(g);
        position = position + 5'd1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (mode[2*g +: 2] == MODE_HEALTHY) begin
        table_now[3*position[3:0] +: 3] = 3'(g);
        position = position + 5'd1;
      end
    end
    weight_now = position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_table <= '0;
      weight <= '0;
    end else begin
      sched_table <= table_now;
      weight <= weight_now;
    end
  end

endmodule
