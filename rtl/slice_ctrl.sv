module slice_ctrl #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 desc_seen,
  input  logic                 desc_done,
  input  logic [11:0]          width,
  input  logic [4:0]           kernel,
  input  logic [4:0]           band,
  input  logic [8:0]           strip_max,

  output logic                 layer_go,
  output logic [10:0]          strip_count,
  output logic [7:0]           pairs_low,
  output logic [10:0]          strips_wide,
  output logic [3:0]           reach,
  output logic [1:0]           last_phase,
  output logic [6:0]           ring_rows,
  output logic [5:0]           ring_words,

  input  logic [LANES-1:0]     row_done,
  output logic [11:0]          rows_done,

  input  logic                 layer_done,
  output logic                 st_idle,

  input  logic [127:0]         kern_loaded,
  input  logic [LANES-1:0]     htap_request,
  input  logic [4*LANES-1:0]   htap_group,
  output logic                 hkern_read,
  output logic [5:0]           hkern_addr,
  output logic [LANES-1:0]     htap_load,
  output logic [31:0]          htap_mask,
  input  logic                 vtap_request,
  input  logic [3:0]           vtap_group,
  output logic                 vkern_read,
  output logic [5:0]           vkern_addr,
  output logic [LANES-1:0]     vtap_load,
  output logic [31:0]          vtap_mask,
  output logic                 vtap_done
);

  // The ring takes the even number of words, up to 16 a column, that the
  // strip width leaves in a lane's quarter, so that the horizontal pass can
  // run ahead of the vertical one where the strips are narrow. It grows only
  // where a column's words, read two a cycle, fit its lane cycles, since a
  // column that reaches past a short ring reads its first words once.
  logic [5:0] ring_need;
  logic [5:0] ring_fit;
  logic [4:0] column_words;
  logic [6:0] column_cost;
  logic       ring_grow;

  assign ring_need = 6'(({1'b0, band, 1'b0} + {2'd0, kernel} + 7'd2) >> 2);
  assign column_words = 5'(({1'b0, band} + {1'b0, kernel} + 6'd5) >> 2);
  assign column_cost = {2'd0, band} * 7'(((kernel - 5'd1) >> 3) + 5'd1);
  assign ring_grow = {3'd0, column_words[4:1]} + {6'd0, column_words[0]} <= column_cost;

  always_comb begin
    ring_fit = 6'd1;
    for (int q = 2; q <= 16; q++) begin
      if (13'(q) * {4'd0, strip_max} <= 13'd256) begin
        ring_fit = 6'(q);
      end
    end
  end

  // strip split, then the layer starts
  logic geometry_done;
  logic derive;
  logic busy;
  logic [31:0] kernel_mask;

  strip_geometry u_geometry (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .start       (desc_done),
    .width       (width),
    .strip_max   (strip_max),
    .done        (geometry_done),
    .strip_count (strip_count),
    .pairs_low   (pairs_low),
    .strips_wide (strips_wide)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive <= 1'b0;
      layer_go <= 1'b0;
      busy <= 1'b0;
      st_idle <= 1'b1;
    end else begin
      derive <= geometry_done;
      layer_go <= derive;
      if (desc_seen) begin
        busy <= 1'b1;
      end else if (layer_done) begin
        busy <= 1'b0;
      end
      st_idle <= !(busy || desc_seen) || layer_done;
    end
    if (geometry_done) begin
      reach <= 4'((kernel - 5'd1) >> 1);
      last_phase <= 2'((kernel - 5'd1) >> 3);
      ring_words <= (ring_grow && {ring_fit[5:1], 1'b0} > ring_need) ? {ring_fit[5:1], 1'b0} : ring_need;
      for (int t = 0; t < 32; t++) begin
        kernel_mask[t] <= 5'(t) < kernel;
      end
    end
    if (derive) begin
      ring_rows <= {ring_words[4:0], 2'b00};
    end
  end

  // rows finished by every lane
  logic [6:0] pending [LANES];
  logic       all_done;

  always_comb begin
    all_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (pending[l] == 7'd0 && !row_done[l]) begin
        all_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_go) begin
      rows_done <= '0;
      for (int l = 0; l < LANES; l++) begin
        pending[l] <= '0;
      end
    end else begin
      if (all_done) begin
        rows_done <= rows_done + 12'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        pending[l] <= pending[l] + {6'd0, row_done[l]} - {6'd0, all_done};
      end
    end
  end

  // horizontal taps, a lane a cycle: each lane's kernel word is read one
  // cycle and loaded the next, and a lane is not picked again until its
  // taps are in
  logic [LANES-1:0] hbusy_read;
  logic [LANES-1:0] hbusy_load;
  logic [LANES-1:0] hwant;
  logic [1:0]       hpick;
  logic             hany;

  assign hwant = htap_request & ~hbusy_read & ~hbusy_load;

  always_comb begin
    hany = 1'b0;
    hpick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hwant[l]) begin
        hany = 1'b1;
        hpick = 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hkern_read <= 1'b0;
      htap_load <= '0;
      hbusy_read <= '0;
      hbusy_load <= '0;
    end else begin
      hkern_read <= hany;
      hbusy_read <= '0;
      if (hany) begin
        hkern_addr <= {htap_group[4*hpick +: 4], hpick};
        hbusy_read[hpick] <= 1'b1;
      end
      hbusy_load <= hbusy_read;
      htap_load <= hbusy_read;
      if (hkern_read) begin
        htap_mask <= kernel_mask & {32{kern_loaded[{1'b0, hkern_addr}]}};
      end
    end
  end

  // Vertical taps, every lane in turn. An issue with the new taps reaches the
  // lanes' operands three cycles after the done pulse at the earliest, so at
  // a group change the pulse leaves two cycles ahead of the last lane's load.
  // The first taps of a layer are reported three cycles after the last load
  // instead, which keeps the horizontal pass's lead at the layer's start. A
  // pass that runs at its full rate needs that lead at a strip change.
  logic       vbusy;
  logic       vfirst;
  logic       vlate;
  logic [2:0] vlane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vbusy <= 1'b0;
      vfirst <= 1'b1;
      vlate <= 1'b0;
      vkern_read <= 1'b0;
      vtap_load <= '0;
      vtap_done <= 1'b0;
    end else begin
      vkern_read <= 1'b0;
      vtap_load <= '0;
      vlate <= 1'b0;
      vtap_done <= vlate;
      if (layer_go) begin
        vfirst <= 1'b1;
      end else if (vlate) begin
        vfirst <= 1'b0;
      end

      if (!vbusy) begin
        if (vtap_request && !vlate && !vtap_done) begin
          vbusy <= 1'b1;
          vlane <= '0;
          vkern_read <= 1'b1;
          vkern_addr <= {vtap_group, 2'd0};
          vtap_done <= LANES == 2 && !vfirst;
        end
      end else begin
        vtap_load[vlane[1:0]] <= 1'b1;
        vtap_mask <= kernel_mask & {32{kern_loaded[{1'b1, vkern_addr}]}};
        vtap_done <= vlane == 3'(LANES - 3) && !vfirst;
        if (vlane == 3'(LANES - 1)) begin
          vbusy <= 1'b0;
          vlate <= vfirst;
        end else begin
          vlane <= vlane + 3'd1;
          vkern_read <= 1'b1;
          vkern_addr <= {vtap_group, 2'(vlane + 3'd1)};
        end
      end
    end
  end

endmodule
