// Clusters of one event go into one of the two buffers, taken in turn, with two
// records to a bank word, and each record carries the event number mod 4 in
// place of the header. A bin that ends with fewer than 8 clusters gets a
// closing record tagged (N + 2) mod 4, so a reader stops there, and a touched
// bit per bin and buffer marks the bins of the current event. A lost boundary
// closes the open event like a boundary but opens none, and the next boundary
// then opens its event in the other buffer. So does a boundary that finds the
// buffer it would take still held by an event being read for scoring, which
// only boundaries closer than the stream contract allows can do.
module tkl_bank_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             adv,
  input  logic             scan_en,
  input  logic             clu_cluster,
  input  logic             clu_boundary,
  input  logic             clu_cut,
  input  logic [61:0]      clu_word,
  input  logic [1:0]       held,
  output logic             open_valid,
  output logic [11:0]      open_num,
  output logic             done,
  output logic [11:0]      done_num,
  output logic             done_buffer,
  output logic             done_overflow,
  output logic             done_cut,
  output logic [1:0][255:0] touched,
  output logic             write,
  output logic             write_buffer,
  output logic [1:0]       write_bank,
  output logic [7:0]       write_addr,
  output logic [127:0]     write_data
);

  logic control_clk;
  logic write_clk;
  logic pending_clk;

  logic buffer;
  logic overflow;
  logic bin_valid;
  logic bin_live;
  logic [7:0] bin;
  logic [3:0] bin_count;
  logic [63:0] pending;

  logic [7:0] word_bin;
  logic [63:0] record;
  logic [63:0] closing;
  logic same_bin;
  logic bin_seen;
  logic store_same;
  logic store_new;
  logic drop;
  logic close_bin;
  logic write_pair;
  logic write_next;
  logic next_buffer;
  logic close;
  logic open_event;
  logic cluster;

  // Incoming cluster and its bin
  assign word_bin = {clu_word[51:48], clu_word[61:58]};
  assign record   = {open_num[1:0], clu_word[61:0]};
  assign closing  = {open_num[1:0] + 2'd2, 62'd0};

  assign cluster    = clu_cluster & open_valid;
  assign same_bin   = bin_valid & (word_bin == bin);
  assign bin_seen   = touched[buffer][word_bin];
  assign store_same = cluster & same_bin & bin_live & (bin_count != 4'd8);
  assign store_new  = cluster & ~same_bin & ~bin_seen;
  assign drop       = cluster & ~store_same & ~store_new;

  // Word writes
  assign close      = clu_boundary | clu_cut;
  assign close_bin  = (close | (cluster & ~same_bin)) & bin_valid & bin_live
                      & (bin_count != 4'd8);
  assign write_pair = store_same & bin_count[0];
  assign write_next = write_pair | close_bin;

  assign next_buffer = open_valid ? ~buffer : buffer;

  // The buffer just closed is held too until the reader has taken its event.
  assign open_event = clu_boundary & ~held[next_buffer]
                      & ~(done & (done_buffer == next_buffer));

  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Event and bin state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      open_valid    <= 1'b0;
      open_num      <= '0;
      buffer        <= 1'b0;
      overflow      <= 1'b0;
      bin_valid     <= 1'b0;
      bin_live      <= 1'b0;
      bin           <= '0;
      bin_count     <= '0;
      done          <= 1'b0;
      done_num      <= '0;
      done_buffer   <= 1'b0;
      done_overflow <= 1'b0;
      done_cut      <= 1'b0;
      write         <= 1'b0;
    end else begin
      done  <= close & open_valid;
      write <= write_next;
      if (close) begin
        done_num      <= open_num;
        done_buffer   <= buffer;
        done_overflow <= overflow;
        done_cut      <= clu_cut;
        open_valid    <= open_event;
        if (open_event) begin
          open_num <= clu_word[11:0];
        end
        buffer        <= next_buffer;
        overflow      <= 1'b0;
        bin_valid     <= 1'b0;
        bin_live      <= 1'b0;
      end else if (cluster) begin
        if (drop) begin
          overflow <= 1'b1;
        end
        if (store_same) begin
          bin_count <= bin_count + 4'd1;
        end else if (!same_bin) begin
          bin_valid <= 1'b1;
          bin_live  <= store_new;
          bin       <= word_bin;
          bin_count <= 4'd1;
        end
      end
    end
  end

  // Even record waiting for its partner
  tkl_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    ((adv & (store_new | (store_same & ~bin_count[0]))) | rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= record;
  end

  // Touched bins
  for (genvar b = 0; b < 2; b++) begin : g_touched
    logic touched_clk;
    logic [255:0] bin_flags;

    tkl_clock_gate u_touched_gate (
      .clk       (clk),
      .enable    ((adv & (open_event | (store_new & (buffer == 1'(b))))) | rst),
      .scan_en   (scan_en),
      .gated_clk (touched_clk)
    );

    always_ff @(posedge touched_clk) begin
      if (rst) begin
        bin_flags <= '0;
      end else if (open_event) begin
        if (next_buffer == 1'(b)) begin
          bin_flags <= '0;
        end
      end else begin
        bin_flags[word_bin] <= 1'b1;
      end
    end

    assign touched[b] = bin_flags;
  end

  // Write request, one word a step
  tkl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    ((adv & write_next) | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer        <= buffer;
    write_bank          <= {bin[4], bin[0]};
    write_addr          <= {bin[7:5], bin[3:1], bin_count[2:1]};
    write_data[63:0]    <= bin_count[0] ? pending : closing;
    write_data[127:64]  <= write_pair ? record : closing;
  end

endmodule
