module turn_arbiter #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [LANES-1:0]     wr_valid,
  input  logic [3*LANES-1:0]   wr_bank,
  input  logic [7*LANES-1:0]   wr_addr,
  input  logic [2*LANES-1:0]   wr_slot,
  input  logic [16*LANES-1:0]  wr_data,
  input  logic [LANES-1:0]     wr_end,
  output logic [LANES-1:0]     stall,
  output logic [LANES-1:0]     row_done,

  input  logic [7:0]           rd_en,
  input  logic [55:0]          rd_addr,

  output logic [7:0]           bank_wen,
  output logic [55:0]          bank_waddr,
  output logic [511:0]         bank_wdata,
  output logic [511:0]         bank_wmask
);

  localparam int REQS = 2 * LANES;

  // A lane's write that meets a read of its word, or loses its bank, waits
  // in the lane's held write, and the lane goes on. Request l is lane l's
  // held write, request LANES + l its new one. The lane stalls only when its
  // new write is not granted and its held write neither leaves nor is free.
  logic [LANES-1:0]    held_valid;
  logic [2:0]          held_bank [LANES];
  logic [6:0]          held_addr [LANES];
  logic [1:0]          held_slot [LANES];
  logic [15:0]         held_data [LANES];
  logic [LANES-1:0]    held_end;

  logic [REQS-1:0]     req_valid;
  logic [2:0]          req_bank [REQS];
  logic [6:0]          req_addr [REQS];
  logic [1:0]          req_slot [REQS];
  logic [15:0]         req_data [REQS];
  logic [3:0]          rank [REQS];

  logic [1:0]          pointer;
  logic [REQS-1:0]     collide;
  logic [REQS-1:0]     claim;
  logic [REQS-1:0]     grant;
  logic [LANES-1:0]    free;

  for (genvar l = 0; l < LANES; l++) begin : g_req
    assign req_valid[l] = held_valid[l];
    assign req_bank[l] = held_bank[l];
    assign req_addr[l] = held_addr[l];
    assign req_slot[l] = held_slot[l];
    assign req_data[l] = held_data[l];
    assign req_valid[LANES+l] = wr_valid[l];
    assign req_bank[LANES+l] = wr_bank[3*l +: 3];
    assign req_addr[LANES+l] = wr_addr[7*l +: 7];
    assign req_slot[LANES+l] = wr_slot[2*l +: 2];
    assign req_data[LANES+l] = wr_data[16*l +: 16];
    // A row's last held write ranks first, then new writes, then the other
    // held writes, each kind by rotating priority. A held write that meets
    // a read therefore never keeps a new write from its bank.
    assign rank[l] = {held_end[l] ? 2'd0 : 2'd2, 2'(l) - pointer};
    assign rank[LANES+l] = {2'd1, 2'(l) - pointer};
  end

  // a write to the word being read in this cycle waits
  for (genvar r = 0; r < REQS; r++) begin : g_collide
    assign collide[r] = rd_en[req_bank[r]] && rd_addr[7*req_bank[r] +: 7] == req_addr[r];
  end

  // The claim picks the crossbar inputs, so the read compare only reaches the
  // enables. A row's last write bids only once the lane's held write is in,
  // so that it never keeps the bank of another lane's held write.
  logic [REQS-1:0] bid;

  for (genvar l = 0; l < LANES; l++) begin : g_bid
    assign bid[l] = held_valid[l];
    assign bid[LANES+l] = wr_valid[l] && !(wr_end[l] && held_valid[l]);
  end

  always_comb begin
    for (int r = 0; r < REQS; r++) begin
      claim[r] = bid[r];
      for (int m = 0; m < REQS; m++) begin
        if (m != r && bid[m] && req_bank[m] == req_bank[r] && rank[m] < rank[r]) begin
          claim[r] = 1'b0;
        end
      end
    end
  end

  // A row's last write goes only with or after the lane's held write, so a
  // row is done only when all its writes are in.
  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign grant[l] = claim[l] && !collide[l];
    assign free[l] = !held_valid[l] || grant[l];
    assign grant[LANES+l] = claim[LANES+l] && !collide[LANES+l] && (!wr_end[l] || free[l]);
    assign stall[l] = wr_valid[l] && !grant[LANES+l] && !free[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      held_valid <= '0;
      row_done <= '0;
    end else begin
      if ((wr_valid & ~grant[REQS-1:LANES]) != '0) begin
        pointer <= pointer + 2'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        row_done[l] <= (grant[l] && held_end[l]) || (grant[LANES+l] && wr_end[l]);
        if (wr_valid[l] && !grant[LANES+l] && free[l]) begin
          held_valid[l] <= 1'b1;
        end else if (grant[l]) begin
          held_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (wr_valid[l] && !grant[LANES+l] && free[l]) begin
        held_bank[l] <= wr_bank[3*l +: 3];
        held_addr[l] <= wr_addr[7*l +: 7];
        held_slot[l] <= wr_slot[2*l +: 2];
        held_data[l] <= wr_data[16*l +: 16];
        held_end[l] <= wr_end[l];
      end
    end
  end

  // write crossbar
  always_comb begin
    bank_wen = '0;
    bank_waddr = '0;
    bank_wdata = '0;
    bank_wmask = '0;
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < REQS; r++) begin
        if (claim[r] && req_bank[r] == 3'(k)) begin
          bank_wen[k] = grant[r] && !test_mode;
          bank_waddr[7*k +: 7] = req_addr[r];
          bank_wdata[64*k +: 64] = {4{req_data[r]}};
          bank_wmask[64*k +: 64] = 64'hffff << (16 * req_slot[r]);
        end
      end
    end
  end

endmodule
