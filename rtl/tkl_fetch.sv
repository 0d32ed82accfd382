// We pair the oldest complete cluster event with the oldest track event that is
// not scored yet, once that one is complete too, and discard whichever of the
// two is behind. If either was closed by a lost boundary, every record of the
// pair is flagged. While an event is scored, a track leaves the queue at least
// BEATS steps after the previous one, and is then read from the register file, placed
// in its 2x2 window of bins and sent to the lanes in BEATS beats, one bank word
// of each bank in a beat. The stored-valid bit of each slot comes from the
// record tags, the touched bits and a chain through the slots of each bin.
module tkl_fetch #(
  parameter int LANES = tkl_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     adv,
  input  logic                     scan_en,
  input  logic                     clu_open_valid,
  input  logic [11:0]              clu_open_num,
  input  logic                     clu_done,
  input  logic [11:0]              clu_done_num,
  input  logic                     clu_done_buffer,
  input  logic                     clu_done_overflow,
  input  logic                     clu_done_cut,
  input  logic [1:0][255:0]        touched,
  input  logic                     head_valid,
  input  logic [11:0]              head_num,
  input  logic                     head_copy,
  input  logic                     head_closed,
  input  logic                     head_cut,
  input  logic                     head_avail,
  input  logic                     head_empty,
  output logic                     issue,
  output logic                     discard,
  output logic                     head_release,
  output logic                     issue_copy,
  input  logic [61:0]              read_word,
  input  logic [1:0]               copy_blocked,
  output logic [3:0]               bank_read,
  output logic [3:0][7:0]          bank_addr,
  output logic                     bank_buffer,
  output logic                     data_buffer,
  output logic [1:0]               held,
  input  logic [3:0][127:0]        bank_data,
  output logic                     in_beat,
  output logic                     in_first,
  output logic                     in_last,
  output logic                     in_copy,
  output logic [LANES-1:0]         in_stored,
  output logic [LANES-1:0][63:0]   in_record,
  output logic [9:0]               in_trk_eta,
  output logic [9:0]               in_trk_phi,
  output logic [9:0]               in_trk_log,
  output logic [5:0]               in_trk_shape0,
  output logic [5:0]               in_trk_shape1,
  output logic                     track_push,
  output logic [13:0]              track_id,
  output logic [9:0]               track_eta,
  output logic [9:0]               track_phi,
  output logic [15:0]              track_energy,
  output logic [11:0]              track_event,
  output logic                     track_mismatch,
  output logic                     track_overflow,
  output logic                     track_copy
);

  localparam int BEATS = 32 / LANES;
  localparam int BEAT_BITS = $clog2(BEATS);

  typedef enum logic [1:0] {
    IDLE,
    SCORE,
    DISCARD
  } state_t;

  logic control_clk;
  logic track_clk;
  logic log_clk;
  logic address_clk;
  logic access_clk;
  logic operand_clk;

  // Pairing state
  state_t state;
  logic open_valid;
  logic [11:0] open_num;
  logic ready_valid;
  logic [11:0] ready_num;
  logic ready_buffer;
  logic ready_overflow;
  logic ready_cut;
  logic [11:0] score_num;
  logic score_buffer;
  logic score_overflow;
  logic score_cut;
  logic paired;
  logic mismatch;
  logic [BEAT_BITS-1:0] spacing;

  logic [11:0] ready_lead;
  logic [11:0] open_lead;
  logic pair;
  logic drop_track;
  logic drop_cluster;
  logic replace_ready;
  logic mismatch_set;
  logic finish;

  // Track pipeline
  logic issued;
  logic [11:0] issued_num;
  logic issued_buffer;
  logic issued_overflow;
  logic issued_mismatch;
  logic issued_copy;
  logic track_valid;
  logic [61:0] track;
  logic [11:0] track_num;
  logic track_buffer;
  logic track_cluster_overflow;
  logic track_flag_mismatch;
  logic track_settings;
  logic [9:0] track_log;
  logic [9:0] log_q;

  // Beat sequencing and window
  logic [BEAT_BITS-1:0] beat_next;
  logic [BEAT_BITS-1:0] beat;
  logic beat_go;
  logic [1:0] word;
  logic [3:0] eta_bin_low;
  logic [2:0] eta_half_high;
  logic eta_outside;
  logic [3:0] phi_bin_low;
  logic [2:0] phi_half_high;
  logic [3:0] bank_inside;
  logic [3:0] bank_active;
  logic [3:0][7:0] bank_addr_next;

  // Bank address step
  logic address_valid;
  logic address_first;
  logic address_last;
  logic address_buffer;
  logic [1:0] address_tag;
  logic address_copy;
  logic [3:0] address_read;
  logic [3:0] address_inside;

  // SRAM access step
  logic access_valid;
  logic access_first;
  logic access_last;
  logic access_buffer;
  logic [1:0] access_tag;
  logic access_copy;
  logic [3:0] access_read;
  logic [3:0] access_base;
  logic [3:0] access_start;
  logic [3:0] bin_touched;

  // Slot validity
  logic [3:0] chain;
  logic [3:0] valid_even;
  logic [3:0] valid_odd;

  tkl_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (adv | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Event comparison. A lead of exactly 2048 makes neither event behind, and we
  // then take the cluster event as the one behind and discard it.
  assign ready_lead = ready_num - head_num;
  assign open_lead  = open_num - head_num;

  assign pair         = (state == IDLE) & ready_valid & head_closed & (ready_lead == 12'd0);
  assign drop_cluster = (state == IDLE) & ready_valid & head_valid & ready_lead[11];
  assign drop_track   = (state == IDLE) & head_valid
                        & ((ready_valid & (ready_lead != 12'd0) & ~ready_lead[11])
                           | (~ready_valid & open_valid & (open_lead != 12'd0) & ~open_lead[11]));
  assign replace_ready = clu_done & ready_valid & ~pair & ~drop_cluster;
  assign mismatch_set  = paired & (drop_track | drop_cluster | replace_ready);

  // Queue requests
  assign issue      = (state == SCORE) & head_avail & (spacing == '0) & ~copy_blocked[head_copy];
  assign issue_copy = head_copy;
  assign discard    = state == DISCARD;
  assign finish     = (state != IDLE) & head_closed & head_empty;
  assign head_release = finish;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state          <= IDLE;
      open_valid     <= 1'b0;
      open_num       <= '0;
      ready_valid    <= 1'b0;
      ready_num      <= '0;
      ready_buffer   <= 1'b0;
      ready_overflow <= 1'b0;
      ready_cut      <= 1'b0;
      score_num      <= '0;
      score_buffer   <= 1'b0;
      score_overflow <= 1'b0;
      score_cut      <= 1'b0;
      paired         <= 1'b0;
      mismatch       <= 1'b0;
      spacing        <= '0;
    end else begin
      open_valid <= clu_open_valid;
      open_num   <= clu_open_num;

      // Complete cluster event waiting
      if (clu_done) begin
        ready_valid    <= 1'b1;
        ready_num      <= clu_done_num;
        ready_buffer   <= clu_done_buffer;
        ready_overflow <= clu_done_overflow;
        ready_cut      <= clu_done_cut;
      end else if (pair || drop_cluster) begin
        ready_valid <= 1'b0;
      end

      // Pairing
      case (state)
        IDLE: begin
          if (pair) begin
            state          <= SCORE;
            score_num      <= ready_num;
            score_buffer   <= ready_buffer;
            score_overflow <= ready_overflow;
            score_cut      <= ready_cut | head_cut;
            paired         <= 1'b1;
          end else if (drop_track) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase

      // Mismatch flag for the next track read
      if (mismatch_set) begin
        mismatch <= 1'b1;
      end else if (issue) begin
        mismatch <= 1'b0;
      end

      // Beat spacing
      if (issue) begin
        spacing <= BEAT_BITS'(BEATS - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // Queue read step
  always_ff @(posedge control_clk) begin
    if (rst) begin
      issued          <= 1'b0;
      issued_num      <= '0;
      issued_buffer   <= 1'b0;
      issued_overflow <= 1'b0;
      issued_mismatch <= 1'b0;
      issued_copy     <= 1'b0;
      track_valid     <= 1'b0;
    end else begin
      issued <= issue;
      if (issue) begin
        issued_num      <= score_num;
        issued_buffer   <= score_buffer;
        issued_overflow <= score_overflow;
        issued_mismatch <= mismatch | score_cut;
        issued_copy     <= head_copy;
      end
      track_valid <= issued;
    end
  end

  // Track register
  tkl_clock_gate u_track_gate (
    .clk       (clk),
    .enable    ((adv & issued) | rst),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track                  <= read_word;
    track_num              <= issued_num;
    track_buffer           <= issued_buffer;
    track_cluster_overflow <= issued_overflow;
    track_flag_mismatch    <= issued_mismatch;
    track_settings         <= issued_copy;
  end

  assign track_push     = track_valid;
  assign track_id       = track[13:0];
  assign track_eta      = track[61:52];
  assign track_phi      = track[51:42];
  assign track_energy   = track[41:26];
  assign track_event    = track_num;
  assign track_mismatch = track_flag_mismatch;
  assign track_overflow = track_cluster_overflow;
  assign track_copy     = track_settings;

  // Track energy logarithm
  tkl_log2 u_log2 (
    .value  (track[41:26]),
    .result (track_log)
  );

  tkl_clock_gate u_log_gate (
    .clk       (clk),
    .enable    ((adv & track_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_q <= track_log;
  end

  // Beat counter
  assign beat_go = track_valid | (beat_next != '0);
  assign beat    = track_valid ? '0 : beat_next;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      beat_next <= '0;
    end else if (beat_go) begin
      beat_next <= beat + 1'b1;
    end
  end

  // Window bins. Of the second bin only bits 3:1 are formed, since bit 0 is
  // the bank. An eta bin of -1 or 16 is outside and gives no candidates.
  assign eta_bin_low   = track[61:58];
  assign eta_half_high = track[57] ? track[61:59] + {2'b00, track[58]}
                                   : track[61:59] - {2'b00, ~track[58]};
  assign eta_outside   = track[57] ? (track[61:58] == 4'd15) : (track[61:58] == 4'd0);
  assign phi_bin_low   = track[51:48];
  assign phi_half_high = track[47] ? track[51:49] + {2'b00, track[48]}
                                   : track[51:49] - {2'b00, ~track[48]};

  // Beat to bank word
  if (LANES == 8) begin : g_word_eight
    assign word        = beat[1:0];
    assign bank_active = 4'b1111;
  end else begin : g_word_four
    assign word        = beat[2:1];
    assign bank_active = beat[0] ? 4'b1100 : 4'b0011;
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank_addr
    logic [2:0] eta_half;
    logic [2:0] phi_half;

    assign eta_half = (eta_bin_low[0] == k[0]) ? eta_bin_low[3:1] : eta_half_high;
    assign phi_half = (phi_bin_low[0] == k[1]) ? phi_bin_low[3:1] : phi_half_high;
    assign bank_inside[k]    = (eta_bin_low[0] == k[0]) | ~eta_outside;
    assign bank_addr_next[k] = {phi_half, eta_half, word};
  end

  // Bank address registers
  tkl_clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((adv & beat_go) | rst),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_read  <= '0;
    end else begin
      address_valid <= beat_go;
      address_read  <= {4{beat_go}} & bank_inside & bank_active;
    end
  end

  always_ff @(posedge address_clk) begin
    address_first  <= beat == '0;
    address_last   <= beat == BEAT_BITS'(BEATS - 1);
    address_buffer <= track_buffer;
    address_tag    <= track_num[1:0];
    address_copy   <= track_settings;
    address_inside <= bank_inside;
    bank_addr      <= bank_addr_next;
  end

  assign bank_read   = address_read;
  assign bank_buffer = address_buffer;

  // Touched bit of each bin
  for (genvar k = 0; k < 4; k++) begin : g_base
    logic [7:0] bin;

    assign bin = {bank_addr[k][7:5], 1'(k >> 1), bank_addr[k][4:2], 1'(k & 1)};
    assign bin_touched[k] = address_inside[k] & touched[address_buffer][bin];
  end

  // SRAM access registers
  tkl_clock_gate u_access_gate (
    .clk       (clk),
    .enable    ((adv & address_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_read  <= '0;
    end else begin
      access_valid <= address_valid;
      access_read  <= address_read;
    end
  end

  always_ff @(posedge access_clk) begin
    access_first  <= address_first;
    access_last   <= address_last;
    access_buffer <= address_buffer;
    access_tag    <= address_tag;
    access_copy   <= address_copy;
    access_base   <= bin_touched;
    for (int k = 0; k < 4; k++) begin
      access_start[k] <= bank_addr[k][1:0] == 2'd0;
    end
  end

  assign data_buffer = access_buffer;

  // Buffers held by an event that waits, is scored or still has reads in flight
  for (genvar b = 0; b < 2; b++) begin : g_held
    assign held[b] = ((state == SCORE) & (score_buffer == 1'(b)))
                     | (ready_valid & (ready_buffer == 1'(b)))
                     | (issued & (issued_buffer == 1'(b)))
                     | (beat_go & (track_buffer == 1'(b)))
                     | (address_valid & (address_buffer == 1'(b)));
  end

  // Track operands
  tkl_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((adv & address_valid & address_first) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    in_trk_eta    <= track[61:52];
    in_trk_phi    <= track[51:42];
    in_trk_shape0 <= track[25:20];
    in_trk_shape1 <= track[19:14];
    in_trk_log    <= log_q;
  end

  // Slot chain per bank. A slot counts only if every earlier slot of its bin
  // did, so the closing record of a bin hides the older records behind it.
  for (genvar k = 0; k < 4; k++) begin : g_chain
    logic chain_in;

    assign chain_in      = access_start[k] | chain[k];
    assign valid_even[k] = access_base[k] & chain_in & (bank_data[k][63:62] == access_tag);
    assign valid_odd[k]  = valid_even[k] & (bank_data[k][127:126] == access_tag);

    always_ff @(posedge control_clk) begin
      if (rst) begin
        chain[k] <= 1'b0;
      end else if (access_valid && access_read[k]) begin
        chain[k] <= valid_odd[k];
      end
    end
  end

  // Bank pair at four lanes
  if (LANES == 4) begin : g_pair
    logic address_pair;
    logic access_pair;

    always_ff @(posedge address_clk) begin
      address_pair <= beat[0];
    end

    always_ff @(posedge access_clk) begin
      access_pair <= address_pair;
    end
  end

  // Lane inputs
  assign in_beat  = access_valid;
  assign in_first = access_valid & access_first;
  assign in_last  = access_valid & access_last;
  assign in_copy  = access_copy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0] bank;

    if (LANES == 8) begin : g_eight
      assign bank = 2'(i / 2);
    end else begin : g_four
      assign bank = {g_pair.access_pair, 1'(i / 2)};
    end

    if (i % 2 == 0) begin : g_even
      assign in_record[i] = bank_data[bank][63:0];
      assign in_stored[i] = access_valid & valid_even[bank];
    end else begin : g_odd
      assign in_record[i] = bank_data[bank][127:64];
      assign in_stored[i] = access_valid & valid_odd[bank];
    end
  end

endmodule
