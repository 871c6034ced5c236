module cfl_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_write,
  input  logic [13:0] access_word,
  input  logic [31:0] access_wdata,
  output logic        ack,
  output logic [31:0] read_hold,

  input  logic        init_done,
  input  logic        list_empty,
  input  logic [7:0]  outstanding,
  input  logic        accepted,
  input  logic        conflated,
  input  logic        rec_sent,
  input  logic        credit_error,
  input  logic        index_error,
  input  logic        clean_write,

  output logic        update_enable_next,
  output logic        emit_enable,
  output logic [7:0]  limit_next
);

  localparam int COUNTERS = 5;

  logic        request_sync;
  logic        access;
  logic        write_control;
  logic        write_limit;
  logic        write_status;
  logic        update_enable;
  logic [7:0]  limit;
  logic        reset_seen;
  logic        credit_err;
  logic [31:0] read_value;
  logic        hold_clk;
  logic [10:0] depth;
  logic [10:0] depth_toggle;
  logic        owed_up;
  logic        owed_down;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_write;
  logic [31:0]         counter [COUNTERS];

  // request from the clk_reg side, held low during the port reset
  cfl_sync_clear u_request_sync (
    .clk(clk),
    .clear(port_rst),
    .d(request),
    .q(request_sync)
  );

  // An access waits for the end of reset and the sweep, and none is
  // performed while the port reset holds the acknowledge low.
  assign access = request_sync & !ack & init_done & !port_rst;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync & (ack | init_done);
    end
  end

  // address decode
  assign write_control = access & access_write & (access_word == 14'd0);
  assign write_limit = access & access_write & (access_word == 14'd1);
  assign write_status = access & access_write & (access_word == 14'd2);

  // control and limit
  assign update_enable_next = write_control ? access_wdata[0] : update_enable;
  assign limit_next = write_limit ? access_wdata[7:0] : limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_enable <= 1'b1;
      emit_enable <= 1'b0;
      limit <= 8'd0;
      reset_seen <= 1'b1;
    end else begin
      update_enable <= update_enable_next;
      if (write_control) begin
        emit_enable <= access_wdata[1];
      end
      limit <= limit_next;
      if (write_status & access_wdata[2]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // credit error flag
  // Set at the edge at which CREDIT_ERRORS counts a credit error, and
  // cleared by a write of 1 to STATUS bit 3. An error on the edge of a
  // clearing write leaves it set, so that no error is lost. Only a clk reset
  // clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_err <= 1'b0;
    end else begin
      credit_err <= credit_error | (credit_err & !(write_status & access_wdata[3]));
    end
  end

  // counters
  assign count_event = {index_error, credit_error, rec_sent, conflated, accepted};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;

    assign count_write[c] = access & access_write & (access_word == 14'(c + 4));

    cfl_clock_gate u_gate (
      .clk(clk),
      .enable(count_event[c] | count_write[c] | rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    // a write in the cycle of an event keeps the written value
    logic [31:0] value;

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else if (count_write[c]) begin
        value <= access_wdata;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[c] = value;
  end

  // records owed
  // A bit toggles when every bit below it is 1 on the way up, or 0 on the
  // way down, which keeps the carry off a ripple of adders.
  assign owed_up = clean_write & !rec_sent;
  assign owed_down = rec_sent & !clean_write;
  assign depth_toggle[0] = owed_up | owed_down;

  for (genvar b = 1; b < 11; b++) begin : g_depth
    assign depth_toggle[b] = (owed_up & (&depth[b-1:0])) | (owed_down & !(|depth[b-1:0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      depth <= 11'd0;
    end else begin
      depth <= depth ^ depth_toggle;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (access_word)
      14'd0: read_value = {30'd0, emit_enable, update_enable};
      14'd1: read_value = {24'd0, limit};
      14'd2: read_value = {5'd0, depth, outstanding, 4'd0, credit_err, reset_seen, list_empty, init_done};
      14'd4: read_value = counter[0];
      14'd5: read_value = counter[1];
      14'd6: read_value = counter[2];
      14'd7: read_value = counter[3];
      14'd8: read_value = counter[4];
      default: read_value = 32'd0;
    endcase
  end

  // held until the clk_reg side has taken it
  cfl_clock_gate u_hold_gate (
    .clk(clk),
    .enable(access | port_rst),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (port_rst) begin
      read_hold <= 32'd0;
    end else begin
      read_hold <= read_value;
    end
  end

endmodule
