// Register port on clk_reg with CTRL, STATUS and INFO
module reg_block #(
  parameter int LANES = 6
) (
  input  logic        clk_reg,
  input  logic        reset,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [1:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  output logic        ctrl_enable,
  output logic [3:0]  ctrl_rate,
  output logic [5:0]  ctrl_last_column
);

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  logic        acknowledge;
  logic [31:0] read_data;
  logic        take;
  logic        ctrl_write;
  logic        status_write;
  logic [3:0]  write_rate;
  logic [9:0]  write_width;
  logic [5:0]  write_last_column;
  logic        rate_ok;
  logic        width_ok;
  logic        fields_same;
  logic        fields_accepted;
  logic        cfg_error;
  logic        busy_sync;
  logic [6:0]  ctrl_columns;
  logic [31:0] selected;

  sync_2ff u_busy_sync (
    .clk      (clk_reg),
    .reset    (reset),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  assign take = reg_req & ~acknowledge;
  assign ctrl_write = take & reg_write & (reg_addr == 2'd0);
  assign status_write = take & reg_write & (reg_addr == 2'd1);

  // CTRL field checks
  assign write_rate = reg_wdata[11:8];
  assign write_width = reg_wdata[25:16];
  assign write_last_column = write_width[8:3] - 6'd1;
  assign rate_ok = (write_rate >= 4'd2) & (write_rate <= 4'd8);
  assign width_ok = (write_width >= 10'd8) & (write_width <= 10'd512) & (write_width[2:0] == 3'd0);
  assign fields_same = (write_rate == ctrl_rate) & (write_last_column == ctrl_last_column);
  assign fields_accepted = rate_ok & width_ok & (~ctrl_enable | fields_same);

  // WIDTH is held as its last beat column, WIDTH / 8 - 1
  always_ff @(posedge clk_reg) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_rate <= 4'd8;
      ctrl_last_column <= 6'd63;
    end else if (ctrl_write) begin
      ctrl_enable <= reg_wdata[0] & (fields_accepted | ctrl_enable);
      if (fields_accepted) begin
        ctrl_rate <= write_rate;
        ctrl_last_column <= write_last_column;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reset) begin
      cfg_error <= 1'b0;
    end else if (ctrl_write & ~fields_accepted) begin
      cfg_error <= 1'b1;
    end else if (status_write & reg_wdata[8]) begin
      cfg_error <= 1'b0;
    end
  end

  // read data
  assign ctrl_columns = {1'b0, ctrl_last_column} + 7'd1;

  always_comb begin
    case (reg_addr)
      2'd0: selected = {6'd0, ctrl_columns, 3'd0, 4'd0, ctrl_rate, 7'd0, ctrl_enable};
      2'd1: selected = {23'd0, cfg_error, 7'd0, busy_sync};
      2'd2: selected = {28'd0, LANE_COUNT};
      default: selected = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (reset) begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else begin
      acknowledge <= take;
      read_data <= (take & ~reg_write) ? selected : 32'd0;
    end
  end

  // no acknowledge while the port's reset is asserted
  assign reg_ack = acknowledge & rst_reg_n;
  assign reg_rdata = read_data & {32{rst_reg_n}};

endmodule
