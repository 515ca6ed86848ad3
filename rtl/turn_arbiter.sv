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
  output logic [LANES-1:0]     stall,

  input  logic [7:0]           rd_en,
  input  logic [55:0]          rd_addr,

  output logic [7:0]           bank_wen,
  output logic [55:0]          bank_waddr,
  output logic [511:0]         bank_wdata,
  output logic [511:0]         bank_wmask
);

  logic [1:0]       pointer;
  logic [LANES-1:0] collide;
  logic [LANES-1:0] claim;
  logic [LANES-1:0] grant;
  logic [1:0]       rank [LANES];

  // a write to the word being read in this cycle waits
  for (genvar l = 0; l < LANES; l++) begin : g_collide
    logic [2:0] bank;
    assign bank = wr_bank[3*l +: 3];
    assign collide[l] = rd_en[bank] && rd_addr[7*bank +: 7] == wr_addr[7*l +: 7];
    assign rank[l] = 2'(l) - pointer;
  end

  // the claim picks the crossbar inputs, so the read compare only reaches the enables
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      claim[l] = wr_valid[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l && wr_valid[m] && wr_bank[3*m +: 3] == wr_bank[3*l +: 3] && rank[m] < rank[l]) begin
          claim[l] = 1'b0;
        end
      end
    end
  end

  assign grant = claim & ~collide;
  assign stall = wr_valid & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (stall != '0) begin
      pointer <= pointer + 2'd1;
    end
  end

  // write crossbar
  always_comb begin
    bank_wen = '0;
    bank_waddr = '0;
    bank_wdata = '0;
    bank_wmask = '0;
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (claim[l] && wr_bank[3*l +: 3] == 3'(k)) begin
          bank_wen[k] = grant[l] && !test_mode;
          bank_waddr[7*k +: 7] = wr_addr[7*l +: 7];
          bank_wdata[64*k +: 64] = {4{wr_data[16*l +: 16]}};
          bank_wmask[64*k +: 64] = 64'hffff << (16 * wr_slot[2*l +: 2]);
        end
      end
    end
  end

endmodule
