// Seam buffer that stores each bottom band and serves the older band to the top beats.
module sst_seam_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         newer_set,
  input  logic         header_accept,
  input  logic [8:0]   newer_width,
  input  logic [8:0]   older_width,     // 0 when the older bank holds no band
  input  logic [8:0]   offered_width,   // the header's at the port, and the older width it would give
  input  logic [8:0]   offered_older_width,

  input  logic         band_valid,
  output logic         band_ready,
  input  logic         band_bottom,
  input  logic         band_row,
  input  logic [7:0]   band_word,
  input  logic [127:0] band_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] new_pixels,
  output logic [159:0] stored_pixels    // pixel k at [16k+15:16k], column 8w-1+k
);

  // Six words cover the three cycles from a read to its FIFO entry, the two
  // words that a top beat looks at, and the second word that the last top
  // beat of a row pops when the stored band is wider.
  localparam int FIFO_DEPTH = 6;

  // The first bottom-band words of a swath are written through the macro
  // into the FIFO, so that the next swath's first top beats need no read.
  // A band of four words or more also leaves its second row's first two
  // words in the last two entries, for a next swath of two words.
  localparam int PRELOAD_WORDS = 4;

  // SWATH GEOMETRY
  // A new swath's geometry is worked out from the header at the port, in the
  // cycle before header_accept, and held for the swath from then on. This
  // keeps the width compares off the read, window and port-ready paths.
  logic [8:0] offered_last_word;
  logic       offered_extra_word;
  logic [2:0] offered_stored_words;
  logic [2:0] offered_preload;
  logic       offered_row;
  logic [8:0] offered_word;
  logic [8:0] next_last_word;
  logic       next_extra_word;
  logic [2:0] next_preload;       // preloaded words that match the new read order
  logic       offered_skip;
  logic       next_skip;
  logic       swath_skip;         // entry 3 is read last
  logic       next_row;           // first read after them
  logic [8:0] next_word;
  logic       next_active;
  logic [8:0] swath_last_word;    // last word read in each row
  logic       extra_word;         // stored band wider, so each row reads word W
  logic [7:0] row_last_word;      // W - 1
  logic [8:0] stored_last_word;   // stored band's W - 1
  logic [8:0] last_word;

  assign offered_extra_word = offered_older_width > offered_width;
  assign offered_last_word = offered_extra_word ? offered_width : offered_width - 9'd1;

  // PRELOAD
  // The stored band's first words, in write order, match the new swath's
  // read order up to the first row end at which the two widths differ.
  // Words past the stored band are masked, so any content matches there.
  // At most five words are preloaded, so the first read lies in row 1 only
  // for a width below eight words, and that case is worked out on three bits.
  logic       offered_small;
  logic       offered_narrow;
  logic [8:0] offered_older_less_one;
  logic [2:0] offered_small_last;
  logic [2:0] offered_small_word;

  assign offered_stored_words = offered_older_width > 9'd1 ? 3'(PRELOAD_WORDS) : {offered_older_width[1:0], 1'b0};
  assign offered_small = offered_width[8:3] == 6'd0;
  assign offered_narrow = offered_small && offered_width[2:0] < offered_stored_words;
  assign offered_older_less_one = offered_older_width - 9'd1;

  // A swath of two words after a band of four or more reads the preloaded
  // entries 0, 1, 2, 4 and 5 in that order, and the one word left into
  // entry 3.
  assign offered_skip = offered_width == 9'd2 && offered_older_width > 9'd3;

  always_comb begin
    if (offered_skip) begin
      offered_preload = 3'd5;
    end else if (offered_width > offered_older_width && offered_narrow) begin
      offered_preload = offered_width[2:0];
    end else if (offered_extra_word && offered_width < offered_older_less_one && offered_small
                 && offered_stored_words != 3'd0 && offered_width[2:0] < offered_stored_words - 3'd1) begin
      offered_preload = offered_width[2:0] + 3'd1;
    end else begin
      offered_preload = offered_stored_words;
    end
  end

  assign offered_small_last = offered_extra_word ? offered_width[2:0] : offered_width[2:0] - 3'd1;
  assign offered_row = offered_small && offered_preload > offered_small_last;
  assign offered_small_word = offered_preload - offered_small_last - 3'd1;
  assign offered_word = offered_row ? {6'd0, offered_small_word} : {6'd0, offered_preload};

  always_ff @(posedge clk) begin
    next_last_word <= offered_last_word;
    next_extra_word <= offered_extra_word;
    next_preload <= offered_preload;
    next_skip <= offered_skip;
    next_row <= offered_row;
    next_word <= offered_word;
    next_active <= offered_older_width != 9'd0 && !(offered_row && offered_small_word > offered_small_last);
    if (header_accept) begin
      swath_last_word <= next_last_word;
      swath_skip <= next_skip;
      extra_word <= next_extra_word;
      row_last_word <= newer_width[7:0] - 8'd1;
      stored_last_word <= older_width - 9'd1;
    end
  end

  assign last_word = header_accept ? next_last_word : swath_last_word;

  logic [9:0] band_index;         // word position in the bottom band's write order
  logic       preload_write;

  assign band_index = band_row ? {1'b0, newer_width} + {2'd0, band_word} : {2'd0, band_word};
  logic       second_row_write;
  logic [2:0] preload_index;

  assign second_row_write = band_row && newer_width > 9'd3 && band_word < 8'd2;
  assign preload_write = band_valid && band_bottom && (band_index < 10'(PRELOAD_WORDS) || second_row_write);
  assign preload_index = second_row_write ? {2'b10, band_word[0]} : band_index[2:0];

  // PREFETCH
  // Each row is read up to word W - 1, and up to word W when the stored band
  // is wider, because the last top beat of a row then compares the first
  // pixel of word W. The reads after the preloaded words start in the cycle
  // of the header.
  logic       fetch_active;
  logic       fetch_row;
  logic [8:0] fetch_word;
  logic [2:0] reserved;           // FIFO words plus reads in flight
  logic       start_active;
  logic       start_row;
  logic [8:0] start_word;
  logic [2:0] start_reserved;
  logic [8:0] fetch_address;
  logic       fetch_issue;
  logic       read_pending;
  logic       capture_valid;
  logic [1:0] pop_count;

  assign start_active = header_accept ? next_active : fetch_active;
  assign start_row = header_accept ? next_row : fetch_row;
  assign start_word = header_accept ? next_word : fetch_word;
  assign start_reserved = header_accept ? next_preload : reserved;

  assign fetch_address = {start_row, 8'd0} + start_word;
  assign fetch_issue = start_active && start_reserved < 3'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_row <= 1'b0;
      fetch_word <= 9'd0;
      reserved <= 3'd0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_active <= start_active;
      fetch_row <= start_row;
      fetch_word <= start_word;
      if (fetch_issue) begin
        if (start_word == last_word) begin
          fetch_word <= 9'd0;
          fetch_row <= 1'b1;
          fetch_active <= !start_row;
        end else begin
          fetch_word <= start_word + 9'd1;
        end
      end
      reserved <= start_reserved + {2'd0, fetch_issue} - {1'b0, pop_count};
      read_pending <= fetch_issue;
      capture_valid <= read_pending && !header_accept;
    end
  end

  // BANKS
  logic        bank0_enable;
  logic        bank0_write;
  logic [8:0]  bank0_address;
  logic        bank1_enable;
  logic        bank1_write;
  logic [8:0]  bank1_address;
  logic [8:0]  band_address;
  logic [63:0] bank0_low_data;
  logic [63:0] bank0_high_data;
  logic [63:0] bank1_low_data;
  logic [63:0] bank1_high_data;
  logic        band_write;

  // The bottom band goes to the newer bank while the prefetcher reads the
  // older one, so a bank is never read and written in one cycle.
  assign band_write = band_valid && band_bottom;
  assign band_address = {band_row, band_word};

  assign bank0_write = band_write && !newer_set;
  assign bank1_write = band_write && newer_set;
  assign bank0_enable = bank0_write || (fetch_issue && newer_set);
  assign bank1_enable = bank1_write || (fetch_issue && !newer_set);
  assign bank0_address = newer_set ? fetch_address : band_address;
  assign bank1_address = newer_set ? band_address : fetch_address;

  sst_sram_1p_512x64 u_bank0_low (
    .clk           (clk),
    .enable        (bank0_enable),
    .write         (bank0_write),
    .write_through (preload_write),
    .address       (bank0_address),
    .write_data    (band_data[63:0]),
    .read_data     (bank0_low_data)
  );

  sst_sram_1p_512x64 u_bank0_high (
    .clk           (clk),
    .enable        (bank0_enable),
    .write         (bank0_write),
    .write_through (preload_write),
    .address       (bank0_address),
    .write_data    (band_data[127:64]),
    .read_data     (bank0_high_data)
  );

  sst_sram_1p_512x64 u_bank1_low (
    .clk           (clk),
    .enable        (bank1_enable),
    .write         (bank1_write),
    .write_through (preload_write),
    .address       (bank1_address),
    .write_data    (band_data[63:0]),
    .read_data     (bank1_low_data)
  );

  sst_sram_1p_512x64 u_bank1_high (
    .clk           (clk),
    .enable        (bank1_enable),
    .write         (bank1_write),
    .write_through (preload_write),
    .address       (bank1_address),
    .write_data    (band_data[127:64]),
    .read_data     (bank1_high_data)
  );

  // CAPTURE AT THE MACRO PINS
  logic [127:0] capture0;
  logic [127:0] capture1;
  logic [127:0] landing_word;

  always_ff @(posedge clk) begin
    capture0 <= {bank0_high_data, bank0_low_data};
    capture1 <= {bank1_high_data, bank1_low_data};
  end

  // PRELOAD LANDING
  // A word written through reaches the capture register like a read, two
  // cycles after the write, and lands in its own FIFO entry. The bank is
  // kept, because a header may swap the roles meanwhile.
  logic       through_pending;
  logic [2:0] through_entry;
  logic       through_bank0;
  logic       preload_landing;
  logic [2:0] preload_entry;
  logic       preload_bank0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      through_pending <= 1'b0;
      preload_landing <= 1'b0;
    end else begin
      through_pending <= preload_write;
      preload_landing <= through_pending;
    end
  end

  always_ff @(posedge clk) begin
    through_entry <= preload_index;
    through_bank0 <= !newer_set;
    preload_entry <= through_entry;
    preload_bank0 <= through_bank0;
  end

  assign landing_word = (preload_landing ? preload_bank0 : newer_set) ? capture0 : capture1;

  // PREFETCH FIFO
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_next;
  logic [2:0]   count;
  logic [127:0] fifo_word [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    logic entry_write;
    logic entry_preload;

    assign entry_preload = preload_landing && preload_entry == 3'(entry);

    assign entry_write = entry_preload || (capture_valid && write_pointer == 3'(entry));

    sst_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= landing_word;
    end

    assign fifo_word[entry] = word;
  end

  function automatic logic [2:0] entry_after(input logic [2:0] entry, input logic skip);
    if (skip && entry == 3'd2) begin
      return 3'd4;
    end else if (skip && entry == 3'd5) begin
      return 3'd3;
    end else begin
      return entry == 3'(FIFO_DEPTH - 1) ? 3'd0 : entry + 3'd1;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      read_pointer_next <= 3'd1;
      count <= 3'd0;
    end else if (header_accept) begin
      write_pointer <= next_skip ? 3'd3 : next_preload;
      read_pointer <= 3'd0;
      read_pointer_next <= 3'd1;
      count <= next_preload;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer == 3'(FIFO_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop_count == 2'd2) begin
        read_pointer <= entry_after(read_pointer_next, swath_skip);
        read_pointer_next <= entry_after(entry_after(read_pointer_next, swath_skip), swath_skip);
      end else if (pop_count == 2'd1) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= entry_after(read_pointer_next, swath_skip);
      end
      count <= count + {2'd0, capture_valid} - {1'b0, pop_count};
    end
  end

  // TOP BEAT WINDOW
  // A top beat needs its own stored word, and the next one only when the
  // first pixel of that word lies inside the stored band.
  logic         window_ready;
  logic         row_end;
  logic [127:0] head_word;
  logic [15:0]  next_pixel;
  logic [15:0]  previous_pixel;
  logic         keep_previous;
  logic         keep_current;
  logic         keep_next;

  assign window_ready = count > {2'd0, keep_next};
  assign row_end = band_word == row_last_word;
  assign beat_valid = band_valid && !band_bottom && window_ready;
  assign band_ready = band_bottom || (window_ready && beat_ready);
  assign pop_count = beat_valid && beat_ready ? (row_end && extra_word ? 2'd2 : 2'd1) : 2'd0;

  assign head_word = fifo_word[read_pointer];
  assign next_pixel = fifo_word[read_pointer_next][15:0];

  always_ff @(posedge clk) begin
    if (pop_count != 2'd0) begin
      previous_pixel <= head_word[127:112];
    end
  end

  // ROW END MASKS
  // Stored columns before 0 or at 8 x older_width and beyond get label 0.
  assign keep_previous = band_word != 8'd0 && {1'b0, band_word} <= older_width;
  assign keep_current = {1'b0, band_word} < older_width;
  assign keep_next = {1'b0, band_word} < stored_last_word;

  always_comb begin
    stored_pixels = {next_pixel, head_word, previous_pixel};
    if (!keep_previous) begin
      stored_pixels[3 +: 9] = 9'd0;
    end
    if (!keep_current) begin
      for (int pixel = 1; pixel <= 8; pixel++) begin
        stored_pixels[16 * pixel + 3 +: 9] = 9'd0;
      end
    end
    if (!keep_next) begin
      stored_pixels[147 +: 9] = 9'd0;
    end
  end

  assign new_pixels = band_data;

endmodule
