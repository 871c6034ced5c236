module tern_cfl #(
  parameter int SLOTS = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [9:0]   upd_index,
  input  logic [15:0]  upd_mask,
  input  logic [511:0] upd_data,

  output logic         rec_valid,
  output logic [9:0]   rec_index,
  output logic [511:0] rec_data,
  input  logic         crd_return,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int BANKS = SLOTS / 256;

  logic                 rst_n_sync;
  logic                 rst_reg_n_sync;
  logic                 rst_port_n_sync;
  logic                 rst;
  logic                 rst_reg;
  logic                 rst_port;

  logic                 open_next;
  logic                 take;
  logic                 head_valid;
  logic [9:0]           head_index;
  logic [15:0]          head_mask;
  logic [511:0]         head_data;
  logic                 accepted;
  logic                 index_error;

  logic                 read_grant;
  logic [9:0]           read_index;
  logic [15:0]          read_mask;
  logic [511:0]         read_payload;
  logic [BANKS-1:0]     bank_ce;
  logic [BANKS-1:0]     bank_we;
  logic [BANKS*8-1:0]   bank_addr;
  logic [BANKS*512-1:0] bank_rdata;
  logic [BANKS-1:0]     bank_write;
  logic [BANKS-1:0]     bank_update_read;
  logic                 init_done;

  logic [9:0]           look_index;
  logic                 write_valid;
  logic [BANKS-1:0]     write_bank;
  logic [9:0]           write_index;
  logic [511:0]         write_data;
  logic [511:0]         held_data;

  logic                 fast_allowed;
  logic                 fast;
  logic                 clean_write;
  logic                 conflated;
  logic                 pop;
  logic                 list_empty;
  logic [9:0]           head;
  logic                 emit_read;
  logic [BANKS-1:0]     emit_bank;
  logic [9:0]           emit_index;
  logic [7:0]           outstanding;
  logic                 window_empty;
  logic                 credit_error;

  logic                 request;
  logic                 access_write;
  logic [13:0]          access_word;
  logic [31:0]          access_wdata;
  logic                 ack;
  logic [31:0]          read_hold;
  logic                 update_enable_next;
  logic                 emit_enable;
  logic [7:0]           limit_next;

  // reset synchronizers, bypassed in test mode
  cfl_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  cfl_sync u_rst_reg_sync (
    .clk(clk_reg),
    .d(rst_reg_n),
    .q(rst_reg_n_sync)
  );

  cfl_sync u_rst_port_sync (
    .clk(clk),
    .d(rst_reg_n),
    .q(rst_port_n_sync)
  );

  cfl_reset_select u_rst_select (
    .test_mode(test_mode),
    .pin_n(rst_n),
    .sync_n(rst_n_sync),
    .reset(rst)
  );

  cfl_reset_select u_rst_reg_select (
    .test_mode(test_mode),
    .pin_n(rst_reg_n),
    .sync_n(rst_reg_n_sync),
    .reset(rst_reg)
  );

  cfl_reset_select u_rst_port_select (
    .test_mode(test_mode),
    .pin_n(rst_reg_n),
    .sync_n(rst_port_n_sync),
    .reset(rst_port)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // update path
  assign open_next = update_enable_next & init_done;

  cfl_update_in #(
    .SLOTS(SLOTS)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_index(upd_index),
    .upd_mask(upd_mask),
    .upd_data(upd_data),
    .open_next(open_next),
    .take(take),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_mask(head_mask),
    .head_data(head_data),
    .accepted(accepted),
    .index_error(index_error)
  );

  cfl_issue #(
    .BANKS(BANKS)
  ) u_issue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_mask(head_mask),
    .head_data(head_data),
    .take(take),
    .write_bank(write_bank),
    .write_row(write_index[7:0]),
    .emit_bank(emit_bank),
    .emit_row(emit_index[7:0]),
    .read_grant(read_grant),
    .read_index(read_index),
    .read_mask(read_mask),
    .read_payload(read_payload),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_write(bank_write),
    .bank_update_read(bank_update_read),
    .init_done(init_done)
  );

  // bank b holds slots with index[9:8] = b
  cfl_slot_bank u_bank [BANKS-1:0] (
    .clk(clk),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(write_data),
    .rdata(bank_rdata)
  );

  cfl_merge #(
    .BANKS(BANKS)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_done(init_done),
    .read_grant(read_grant),
    .read_index(read_index),
    .read_mask(read_mask),
    .read_payload(read_payload),
    .bank_rdata(bank_rdata),
    .look_index(look_index),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_index(write_index),
    .write_data(write_data),
    .held_data(held_data)
  );

  // dirty list and emit
  cfl_dirty_list #(
    .SLOTS(SLOTS)
  ) u_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .look_index(look_index),
    .write_valid(write_valid),
    .write_index(write_index),
    .fast_allowed(fast_allowed),
    .fast(fast),
    .conflated(conflated),
    .pop(pop),
    .clear_valid(emit_read),
    .clear_index(emit_index),
    .list_empty(list_empty),
    .head(head)
  );

  // a write that pushes its slot or takes the fast path
  assign clean_write = write_valid & !conflated;

  cfl_emit #(
    .BANKS(BANKS)
  ) u_emit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_done(init_done),
    .emit_enable(emit_enable),
    .limit_next(limit_next),
    .crd_return(crd_return),
    .list_empty(list_empty),
    .head(head),
    .pop(pop),
    .fast_allowed(fast_allowed),
    .fast(fast),
    .write_index(write_index),
    .write_data(write_data),
    .held_data(held_data),
    .bank_write(bank_write),
    .bank_update_read(bank_update_read),
    .bank_rdata(bank_rdata),
    .emit_read(emit_read),
    .emit_bank(emit_bank),
    .emit_index(emit_index),
    .rec_valid(rec_valid),
    .rec_index(rec_index),
    .rec_data(rec_data),
    .outstanding(outstanding),
    .window_empty(window_empty),
    .credit_error(credit_error)
  );

  // register port
  cfl_regs u_regs (
    .clk(clk),
    .rst(rst),
    .port_rst(rst_port),
    .scan_en(scan_en),
    .request(request),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .ack(ack),
    .read_hold(read_hold),
    .init_done(init_done),
    .list_empty(list_empty & window_empty),
    .outstanding(outstanding),
    .accepted(accepted),
    .conflated(conflated),
    .rec_sent(rec_valid),
    .credit_error(credit_error),
    .index_error(index_error),
    .clean_write(clean_write),
    .update_enable_next(update_enable_next),
    .emit_enable(emit_enable),
    .limit_next(limit_next)
  );

  cfl_reg_port u_port (
    .clk_reg(clk_reg),
    .rst(rst_reg),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .ack(ack),
    .read_hold(read_hold)
  );

endmodule
