module ccu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,

  input  logic         scan_en,
  // scan_in is connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // request, stage 4
  input  logic         req_valid,
  input  logic [1:0]   req_port,
  input  logic [3:0]   req_warp,
  input  logic [31:0]  req_line,
  input  logic [3:0]   req_dword,

  // slots
  output logic         slot_want,
  input  logic         slot_grant,

  // response, stage 8
  output logic         rsp_valid,
  output logic [1:0]   rsp_port,
  output logic         rsp_hit,
  output logic [255:0] rsp_data,

  // miss queue
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [33:0]  miss_line,
  output logic [5:0]   miss_warp,

  // retry replays
  output logic         retry_valid,
  input  logic         retry_ready,
  output logic [5:0]   retry_warp,

  // fill bus
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [33:0]  fill_line,
  input  logic [5:0]   fill_mshr,
  input  logic         fill_epoch,
  output logic         fill_done,
  output logic [5:0]   fill_done_mshr,

  // update
  input  logic         upd_valid,
  input  logic [33:0]  upd_base,
  input  logic [14:0]  upd_length,
  input  logic         upd_epoch,
  input  logic         sweep_hold,
  output logic         sweep_busy
);

  logic         reset_n;
  logic         output_reset;
  logic [1:0]   bank_number;

  logic         grant_fill_first;
  logic         grant_fill_second;
  logic         grant_sweep;
  logic         grant_used;
  logic         slot_request;
  logic [4:0]   slot_set;
  logic         current_epoch;
  logic         request_in_range;

  logic         staged;
  logic [26:0]  staged_tag;
  logic [4:0]   staged_set;
  logic         staged_parity;
  logic [5:0]   staged_mshr;
  logic         staged_epoch;
  logic [255:0] write_row;

  logic [4:0]   tag_address;
  logic [3:0]   tag_write;
  logic [3:0]   match;
  logic [3:0][26:0] way_tag;

  logic         stage5_request;
  logic         stage5_fill_first;
  logic         stage5_fill_second;
  logic         stage5_sweep;
  logic [1:0]   stage5_port;
  logic [3:0]   stage5_warp;
  logic [3:0]   stage5_dword;
  logic [4:0]   stage5_set;
  logic [26:0]  stage5_tag;
  logic         stage5_parity;
  logic         stage5_in_range;

  logic [3:0]   line_valid;
  logic [3:0]   line_epoch;
  logic [3:0]   stale;
  logic [3:0]   valid_match;
  logic [3:0]   way_hit;
  logic         hit;
  logic [1:0]   hit_way;
  logic [1:0]   chosen_way;
  logic [3:0]   chosen_clear;
  logic [1:0]   fill_way;
  logic [3:0]   fill_way_select;
  logic [3:0]   line_way;

  logic         stage6_request;
  logic         stage6_hit;
  logic         stage6_fill;
  logic         stage6_sweep;
  logic [1:0]   stage6_port;
  logic [3:0]   stage6_warp;
  logic [3:0]   stage6_dword;
  logic [4:0]   stage6_set;
  logic [26:0]  stage6_tag;
  logic [1:0]   stage6_way;
  logic [3:0]   sweep_in_range;

  logic         stage6_miss;
  logic         queue_full;
  logic         queue_head_valid;
  logic         retry_pending;
  logic [39:0]  queue_head;

  logic         stage7_request;
  logic         stage7_hit;
  logic [1:0]   stage7_port;
  logic         stage8_request;
  logic         stage8_hit;
  logic [1:0]   stage8_port;
  logic         response_valid;
  logic         done_pulse;

  // reset, registered once and fanned out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The output gates take an active-high copy of the reset of their own, so
  // that the paths to the top start at a lightly loaded register rather than
  // at the partition's reset tree.
  always_ff @(posedge clk) begin
    output_reset <= !rst_n;
  end

  // bank_id is tied at the top. It is registered so that no path starts at the pin.
  always_ff @(posedge clk) begin
    bank_number <= bank_id;
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'b0;

  // slots
  ccu_bank_slot u_slot (
    .clk               (clk),
    .reset_n           (reset_n),
    .slot_grant        (slot_grant),
    .slot_want         (slot_request),
    .grant_fill_first  (grant_fill_first),
    .grant_fill_second (grant_fill_second),
    .grant_sweep       (grant_sweep),
    .slot_set          (slot_set),
    .staged            (staged),
    .staged_set        (staged_set),
    .upd_valid         (upd_valid),
    .sweep_hold        (sweep_hold),
    .sweep_written     (stage6_sweep && stage6_set == 5'd31),
    .sweep_busy        (sweep_busy)
  );

  assign slot_want = slot_request && !output_reset;

  // fill staging
  ccu_bank_fill u_fill (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_line  (fill_line[33:2]),
    .fill_mshr  (fill_mshr),
    .fill_epoch (fill_epoch),
    .staged     (staged),
    .tag        (staged_tag),
    .set        (staged_set),
    .parity     (staged_parity),
    .mshr       (staged_mshr),
    .epoch      (staged_epoch),
    .row        (stage6_dword[3]),
    .write_row  (write_row)
  );

  // active range and sweep compare
  ccu_bank_range u_range (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .bank_id          (bank_number),
    .upd_valid        (upd_valid),
    .upd_base         (upd_base),
    .upd_length       (upd_length),
    .upd_epoch        (upd_epoch),
    .current_epoch    (current_epoch),
    .request_line     (req_line),
    .request_in_range (request_in_range),
    .sweep_capture    (stage5_sweep),
    .way_tag          (way_tag),
    .sweep_set        (stage6_set),
    .sweep_in_range   (sweep_in_range)
  );

  // stage 4 tag address
  assign grant_used = grant_fill_first || grant_fill_second || grant_sweep;
  assign tag_address = grant_used ? slot_set : req_line[4:0];
  assign tag_write = {4{grant_fill_second}} & fill_way_select;
  assign fill_way_select = 4'b1 << fill_way;

  ccu_bank_tag u_tag (
    .clk          (clk),
    .enable       (req_valid || grant_used),
    .address      (tag_address),
    .write_way    (tag_write),
    .write_word   ({staged_parity, staged_tag}),
    .compare_word ({stage5_parity, stage5_tag}),
    .match        (match),
    .way_tag      (way_tag)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_request <= 1'b0;
      stage5_fill_first <= 1'b0;
      stage5_fill_second <= 1'b0;
      stage5_sweep <= 1'b0;
    end else begin
      stage5_request <= req_valid;
      stage5_fill_first <= grant_fill_first;
      stage5_fill_second <= grant_fill_second;
      stage5_sweep <= grant_sweep;
    end
  end

  // a slot carries its row in the dword field, row 0 for the first fill slot and row 1 for the second
  always_ff @(posedge clk) begin
    stage5_port <= req_port;
    stage5_warp <= req_warp;
    stage5_in_range <= request_in_range;
    if (grant_used) begin
      stage5_dword <= {grant_fill_second, 3'b0};
      stage5_set <= slot_set;
      stage5_tag <= staged_tag;
      stage5_parity <= staged_parity;
    end else begin
      stage5_dword <= req_dword;
      stage5_set <= req_line[4:0];
      stage5_tag <= req_line[31:5];
      stage5_parity <= ^req_line[31:5];
    end
  end

  // stage 5 compare
  assign line_way = stage5_fill_first ? chosen_clear : fill_way_select;

  ccu_bank_lines u_lines (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_set       (stage5_set),
    .read_valid     (line_valid),
    .read_epoch     (line_epoch),
    .fill_clear     (stage5_fill_first),
    .fill_set       (stage5_fill_second),
    .fill_index     (stage5_set),
    .fill_way       (line_way),
    .fill_epoch     (staged_epoch),
    .sweep_write    (stage6_sweep),
    .sweep_index    (stage6_set),
    .sweep_in_range (sweep_in_range),
    .current_epoch  (current_epoch)
  );

  assign stale = {4{sweep_busy && stage5_in_range}} & (line_epoch ^ {4{current_epoch}});
  assign valid_match = match & line_valid;
  assign way_hit = valid_match & ~stale;
  assign hit = stage5_request && |way_hit;
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};

  ccu_bank_way u_way (
    .clk     (clk),
    .reset_n (reset_n),
    .choose  (stage5_fill_first),
    .match   (match),
    .valid   (line_valid),
    .way     (chosen_way),
    .clear   (chosen_clear)
  );

  always_ff @(posedge clk) begin
    if (stage5_fill_first) begin
      fill_way <= chosen_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage6_request <= 1'b0;
      stage6_hit <= 1'b0;
      stage6_fill <= 1'b0;
      stage6_sweep <= 1'b0;
    end else begin
      stage6_request <= stage5_request;
      stage6_hit <= hit;
      stage6_fill <= stage5_fill_first || stage5_fill_second;
      stage6_sweep <= stage5_sweep;
    end
  end

  always_ff @(posedge clk) begin
    stage6_port <= stage5_port;
    stage6_warp <= stage5_warp;
    stage6_dword <= stage5_dword;
    stage6_set <= stage5_set;
    stage6_tag <= stage5_tag;
    if (stage5_fill_first) begin
      stage6_way <= chosen_way;
    end else if (stage5_fill_second) begin
      stage6_way <= fill_way;
    end else begin
      stage6_way <= hit_way;
    end
  end

  // stage 6 data address and miss push
  ccu_bank_data u_data (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .read      (stage6_hit),
    .write     (stage6_fill),
    .address   ({stage6_way, stage6_set, stage6_dword[3]}),
    .write_row (write_row),
    .dword     (stage6_dword[2:0]),
    .rsp_data  (rsp_data)
  );

  assign stage6_miss = stage6_request && !stage6_hit;

  ccu_bank_missq u_missq (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (stage6_miss && !queue_full),
    .push_entry ({stage6_tag, stage6_set, bank_number, stage6_port, stage6_warp}),
    .full       (queue_full),
    .head_valid (queue_head_valid),
    .head_ready (miss_ready && reset_n),
    .head_entry (queue_head)
  );

  assign miss_valid = queue_head_valid && !output_reset;
  assign miss_line = queue_head[39:6];
  assign miss_warp = queue_head[5:0];

  // retry set
  ccu_bank_retry u_retry (
    .clk         (clk),
    .reset_n     (reset_n),
    .set         (stage6_miss && queue_full),
    .set_warp    ({stage6_port, stage6_warp}),
    .room        (!queue_full),
    .retry_valid (retry_pending),
    .retry_ready (retry_ready && reset_n),
    .retry_warp  (retry_warp)
  );

  assign retry_valid = retry_pending && !output_reset;

  // stages 7 and 8
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage7_request <= 1'b0;
      stage8_request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      stage7_request <= stage6_request;
      stage8_request <= stage7_request;
      response_valid <= stage8_request;
    end
  end

  always_ff @(posedge clk) begin
    stage7_hit <= stage6_hit;
    stage7_port <= stage6_port;
    stage8_hit <= stage7_hit;
    stage8_port <= stage7_port;
    rsp_hit <= stage8_hit;
    rsp_port <= stage8_port;
  end

  assign rsp_valid = response_valid && !output_reset;

  // fill done, at the edge that sets valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= stage5_fill_second;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_fill_second) begin
      fill_done_mshr <= staged_mshr;
    end
  end

  assign fill_done = done_pulse && !output_reset;

  // invariants
  // Gate-level runs start from random state, and until the first reset
  // arrives the top's reset registers can give the bank a low reset_n that
  // no reset caused, so the invariants wait for three cycles of reset_n high
  // after a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  property invariant(condition);
    @(posedge clk) disable iff (!rst_n || !reset_n || !reset_seen)
      $past(reset_n) && $past(reset_n, 2) && $past(reset_n, 3) |-> condition;
  endproperty

  assert property (invariant(!(req_valid && slot_grant)));
  assert property (invariant(!fill_valid || fill_line[1:0] == bank_number));
  assert property (invariant(!(upd_valid && sweep_busy)));
  assert property (invariant(!(staged && (grant_fill_first || grant_fill_second))));
  assert property (invariant(!stage5_request || (valid_match & (valid_match - 4'd1)) == 4'd0));
  assert property (invariant(!((stage5_fill_first || stage5_fill_second) && stage6_sweep)));

endmodule
