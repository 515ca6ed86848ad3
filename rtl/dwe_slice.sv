module dwe_slice #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [1:0]          in_kind,
  input  logic [63:0]         in_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_last,
  output logic [8*LANES-1:0]  out_data,

  output logic                st_idle,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // descriptor and layer constants
  logic         desc_seen;
  logic         desc_done;
  logic [11:0]  width;
  logic [11:0]  height;
  logic [4:0]   kernel;
  logic [4:0]   band;
  logic [8:0]   strip_max;
  logic [4:0]   groups;
  logic [3:0]   hshift;
  logic [5:0]   vshift;
  logic [7:0]   out_zp;
  logic [7:0]   in_zp;
  logic [15:0]  vmult;
  logic         layer_go;
  logic [10:0]  strip_count;
  logic [7:0]   pairs_low;
  logic [10:0]  strips_wide;
  logic [3:0]   reach;
  logic [1:0]   last_phase;
  logic [6:0]   ring_rows;
  logic [5:0]   ring_words;

  // kernel memories
  logic         kern_we;
  logic         kern_select;
  logic [5:0]   kern_addr;
  logic [255:0] kern_wdata;
  logic [127:0] kern_loaded;
  logic         hkern_read;
  logic [5:0]   hkern_addr;
  logic [255:0] hkern_rdata;
  logic         vkern_read;
  logic [5:0]   vkern_addr;
  logic [255:0] vkern_rdata;

  // band rows
  logic               row_we;
  logic [7:0]         row_waddr;
  logic [LANES*64-1:0] row_wdata;
  logic [LANES*64-1:0] row_rdata;
  logic               row_read;
  logic [7:0]         row_raddr;
  logic [8:0]         row_fill;

  slice_ingress #(.LANES(LANES)) u_ingress (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_kind     (in_kind),
    .in_data     (in_data),
    .desc_seen   (desc_seen),
    .desc_done   (desc_done),
    .width       (width),
    .height      (height),
    .kernel      (kernel),
    .band        (band),
    .strip_max   (strip_max),
    .groups      (groups),
    .hshift      (hshift),
    .vshift      (vshift),
    .out_zp      (out_zp),
    .in_zp       (in_zp),
    .vmult       (vmult),
    .layer_go    (layer_go),
    .reach       (reach),
    .strip_count (strip_count),
    .pairs_low   (pairs_low),
    .strips_wide (strips_wide),
    .kern_we     (kern_we),
    .kern_select (kern_select),
    .kern_addr   (kern_addr),
    .kern_wdata  (kern_wdata),
    .kern_loaded (kern_loaded),
    .row_we      (row_we),
    .row_waddr   (row_waddr),
    .row_wdata   (row_wdata),
    .row_fill    (row_fill),
    .row_read    (row_read)
  );

  // horizontal pass
  logic [LANES-1:0]    room;
  logic                feed_valid;
  logic [3:0]          feed_count;
  logic                feed_first;
  logic                feed_last;
  logic                feed_shadow;
  logic [8:0]          feed_span;
  logic [2:0]          feed_offset;
  logic [5:0]          feed_slot;
  logic [11:0]         feed_seq;
  logic [3:0]          feed_group;
  logic [11:0]         release_seq;
  logic [LANES-1:0]    start_ready;
  logic                start_all;
  logic [11:0]         part_seq;
  logic [8:0]          part_columns;
  logic [8:0]          part_span;
  logic [LANES-1:0]    htap_request;
  logic [4*LANES-1:0]  htap_group;
  logic [LANES-1:0]    htap_load;
  logic [31:0]         htap_mask;
  logic [LANES-1:0]    wr_valid;
  logic [3*LANES-1:0]  wr_bank;
  logic [7*LANES-1:0]  wr_addr;
  logic [2*LANES-1:0]  wr_slot;
  logic [16*LANES-1:0] wr_data;
  logic [LANES-1:0]    row_done;
  logic [LANES-1:0]    wr_end;
  logic [LANES-1:0]    stall;
  logic [11:0]         rows_done;

  band_reader u_band_reader (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .layer_go    (layer_go),
    .width       (width),
    .height      (height),
    .kernel      (kernel),
    .reach       (reach),
    .groups      (groups),
    .ring_rows   (ring_rows),
    .strip_count (strip_count),
    .pairs_low   (pairs_low),
    .strips_wide (strips_wide),
    .row_fill    (row_fill),
    .row_write   (row_we),
    .room        (&room),
    .row_read    (row_read),
    .row_raddr   (row_raddr),
    .feed_valid  (feed_valid),
    .feed_count  (feed_count),
    .feed_first  (feed_first),
    .feed_last   (feed_last),
    .feed_shadow (feed_shadow),
    .feed_span   (feed_span),
    .feed_offset (feed_offset),
    .feed_slot   (feed_slot),
    .feed_seq    (feed_seq),
    .feed_group  (feed_group)
  );

  assign start_all = &start_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_hpass
    sram_256x64 u_rows (
      .clk   (core_clk),
      .ce    ((row_we || row_read) && !test_mode),
      .we    (row_we && !test_mode),
      .addr  (row_we ? row_waddr : row_raddr),
      .wdata (row_wdata[64*l +: 64]),
      .rdata (row_rdata[64*l +: 64])
    );

    hpass_lane #(.LANE(l)) u_hpass (
      .clk              (core_clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .layer_go         (layer_go),
      .last_phase       (last_phase),
      .hshift           (hshift),
      .in_zp            (in_zp),
      .ring_words       (ring_words),
      .ring_rows        (ring_rows),
      .release_seq      (release_seq),
      .part_seq         (part_seq),
      .part_columns     (part_columns),
      .part_span        (part_span),
      .row_rdata        (row_rdata[64*l +: 64]),
      .feed_valid       (feed_valid),
      .feed_count       (feed_count),
      .feed_first       (feed_first),
      .feed_last        (feed_last),
      .feed_shadow      (feed_shadow),
      .feed_span        (feed_span),
      .feed_offset      (feed_offset),
      .feed_slot        (feed_slot),
      .feed_seq         (feed_seq),
      .feed_group       (feed_group),
      .room             (room[l]),
      .start_ready      (start_ready[l]),
      .start_all        (start_all),
      .tap_load         (htap_load[l]),
      .tap_data         (hkern_rdata),
      .tap_mask         (htap_mask),
      .tap_request      (htap_request[l]),
      .tap_group_wanted (htap_group[4*l +: 4]),
      .wr_valid         (wr_valid[l]),
      .wr_bank          (wr_bank[3*l +: 3]),
      .wr_addr          (wr_addr[7*l +: 7]),
      .wr_slot          (wr_slot[2*l +: 2]),
      .wr_data          (wr_data[16*l +: 16]),
      .wr_end           (wr_end[l]),
      .stall            (stall[l])
    );
  end

  // corner-turn banks
  logic [7:0]   bank_wen;
  logic [55:0]  bank_waddr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_wmask;
  logic [7:0]   rd_en;
  logic [55:0]  rd_addr;
  logic [511:0] bank_rdata;

  turn_arbiter #(.LANES(LANES)) u_arbiter (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_slot    (wr_slot),
    .wr_data    (wr_data),
    .wr_end     (wr_end),
    .stall      (stall),
    .row_done   (row_done),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata),
    .bank_wmask (bank_wmask)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    regfile_128x64 u_bank (
      .clk   (core_clk),
      .wen   (bank_wen[k]),
      .waddr (bank_waddr[7*k +: 7]),
      .wdata (bank_wdata[64*k +: 64]),
      .wmask (bank_wmask[64*k +: 64]),
      .ren   (rd_en[k]),
      .raddr (rd_addr[7*k +: 7]),
      .rdata (bank_rdata[64*k +: 64])
    );
  end

  // vertical pass
  logic [1:0]           shadow_we;
  logic [5:0]           shadow_block;
  logic [7:0]           shadow_mask;
  logic                 shadow_fold;
  logic [2:0]           shadow_fold_block;
  logic [7:0]           shadow_fold_mask;
  logic [LANES*128-1:0] shadow_data;
  logic                 transfer;
  logic [12:0]          transfer_keep;
  logic                 issue;
  logic                 issue_first;
  logic                 issue_last;
  logic [5:0]           position;
  logic [1:0]           phase;
  logic [1:0]           issue_tag;
  logic                 vtap_request;
  logic [3:0]           vtap_group;
  logic [LANES-1:0]     vtap_load;
  logic [31:0]          vtap_mask;
  logic                 vtap_done;
  logic [4:0]           egress_count;
  logic [LANES-1:0]     result_valid;
  logic [8*LANES-1:0]   result;
  logic [1:0]           result_tag [LANES];
  logic                 layer_done;

  turn_reader #(.LANES(LANES)) u_reader (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .layer_go      (layer_go),
    .width         (width),
    .height        (height),
    .kernel        (kernel),
    .reach         (reach),
    .band          (band),
    .groups        (groups),
    .ring_rows     (ring_rows),
    .ring_words    (ring_words),
    .last_phase    (last_phase),
    .strip_count   (strip_count),
    .pairs_low     (pairs_low),
    .strips_wide   (strips_wide),
    .rows_done     (rows_done),
    .release_seq   (release_seq),
    .part_seq      (part_seq),
    .part_columns  (part_columns),
    .part_span     (part_span),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .bank_rdata    (bank_rdata),
    .shadow_we     (shadow_we),
    .shadow_block  (shadow_block),
    .shadow_mask   (shadow_mask),
    .shadow_data   (shadow_data),
    .shadow_fold       (shadow_fold),
    .shadow_fold_block (shadow_fold_block),
    .shadow_fold_mask  (shadow_fold_mask),
    .transfer      (transfer),
    .transfer_keep (transfer_keep),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .position      (position),
    .phase         (phase),
    .issue_tag     (issue_tag),
    .tap_request   (vtap_request),
    .tap_group     (vtap_group),
    .tap_done      (vtap_done),
    .egress_count  (egress_count),
    .result_valid  (result_valid[0])
  );

  for (genvar l = 0; l < LANES; l++) begin : g_vpass
    vpass_lane #(.TAG(2)) u_vpass (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .vmult         (vmult),
      .vshift        (vshift),
      .out_zp        (out_zp),
      .shadow_we     (shadow_we),
      .shadow_block  (shadow_block),
      .shadow_mask   (shadow_mask),
      .shadow_data   (shadow_data[128*l +: 128]),
      .shadow_fold       (shadow_fold),
      .shadow_fold_block (shadow_fold_block),
      .shadow_fold_mask  (shadow_fold_mask),
      .transfer      (transfer),
      .transfer_keep (transfer_keep),
      .issue         (issue),
      .issue_first   (issue_first),
      .issue_last    (issue_last),
      .position      (position),
      .phase         (phase),
      .issue_tag     (issue_tag),
      .tap_load      (vtap_load[l]),
      .tap_data      (vkern_rdata),
      .tap_mask      (vtap_mask),
      .result_valid  (result_valid[l]),
      .result        (result[8*l +: 8]),
      .result_tag    (result_tag[l])
    );
  end

  slice_egress #(.LANES(LANES)) u_egress (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .push           (result_valid[0]),
    .push_data      (result),
    .push_band_end  (result_tag[0][0]),
    .push_layer_end (result_tag[0][1]),
    .count          (egress_count),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .layer_done     (layer_done)
  );

  // sequencing
  slice_ctrl #(.LANES(LANES)) u_ctrl (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .desc_seen    (desc_seen),
    .desc_done    (desc_done),
    .width        (width),
    .kernel       (kernel),
    .band         (band),
    .strip_max    (strip_max),
    .layer_go     (layer_go),
    .strip_count  (strip_count),
    .pairs_low    (pairs_low),
    .strips_wide  (strips_wide),
    .reach        (reach),
    .last_phase   (last_phase),
    .ring_rows    (ring_rows),
    .ring_words   (ring_words),
    .row_done     (row_done),
    .rows_done    (rows_done),
    .layer_done   (layer_done),
    .st_idle      (st_idle),
    .kern_loaded  (kern_loaded),
    .htap_request (htap_request),
    .htap_group   (htap_group),
    .hkern_read   (hkern_read),
    .hkern_addr   (hkern_addr),
    .htap_load    (htap_load),
    .htap_mask    (htap_mask),
    .vtap_request (vtap_request),
    .vtap_group   (vtap_group),
    .vkern_read   (vkern_read),
    .vkern_addr   (vkern_addr),
    .vtap_load    (vtap_load),
    .vtap_mask    (vtap_mask),
    .vtap_done    (vtap_done)
  );

  // kernel memories, written only between a descriptor and its first pixel word
  sram_64x256 u_hkernel (
    .clk   (core_clk),
    .ce    ((kern_we && !kern_select || hkern_read) && !test_mode),
    .we    (kern_we && !kern_select && !test_mode),
    .addr  (kern_we ? kern_addr : hkern_addr),
    .wdata (kern_wdata),
    .rdata (hkern_rdata)
  );

  sram_64x256 u_vkernel (
    .clk   (core_clk),
    .ce    ((kern_we && kern_select || vkern_read) && !test_mode),
    .we    (kern_we && kern_select && !test_mode),
    .addr  (kern_we ? kern_addr : vkern_addr),
    .wdata (kern_wdata),
    .rdata (vkern_rdata)
  );

endmodule
