// Cagliari-VPF reference model
package vpf_model_pkg;

  import vpf_pkg::*;

  // CRC-32 of IEEE 802.3, reflected
  localparam logic [31:0] CRC32_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_FINAL_XOR = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_CHECK_VALUE = 32'hCBF43926;

  // no error
  localparam int EV_NONE = -1;

  typedef logic [WORD_W-1:0] word_t;

  // one word at the slice's write input
  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [PAGE_W-1:0] page;
    logic [SLOT_W-1:0] pslot;
    logic              first;
    logic              last;
    logic [CRC_W-1:0]  crc;
  } hs_wr_word_t;

  // one word at the channel write output
  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              parity;
    logic              crc_err;
  } ch_wr_word_t;

  // one word at the channel read input
  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              open;
    logic              fwd;
    logic              acc;
  } ch_rd_word_t;

  // one word at the slice's read output
  typedef struct packed {
    logic [WORD_W-1:0] data;
    logic [CTX_W-1:0]  ctx;
    logic [SLOT_W-1:0] slot;
    logic [OFF_W-1:0]  off;
    logic              rebuilt;
  } hs_rd_word_t;

  // context states
  typedef enum int {
    CTX_FREE,
    CTX_WRITE,
    CTX_REBUILD
  } ctx_state_e;

  // sibling orders of a rebuild stream
  typedef enum int {
    ORDER_SEQUENTIAL,
    ORDER_PAIR_INTERLEAVED,
    ORDER_RANDOM_PAIRS,
    ORDER_RANDOM_CHUNKS
  } sibling_order_e;

  // heavy functions as static class methods, which simulators compile once
  class vpf_reference;

    // advance the CRC register by one byte
    static function logic [31:0] crc32_byte(logic [31:0] state, logic [7:0] data);
      logic [31:0] next;
      next = state ^ {24'd0, data};
      for (int i = 0; i < 8; i++) begin
        next = next[0] ? ((next >> 1) ^ CRC32_POLY_REFLECTED) : (next >> 1);
      end
      return next;
    endfunction

    // advance the CRC register by one word, byte 0 first
    static function logic [31:0] crc32_word(logic [31:0] state, word_t data);
      logic [31:0] next;
      next = state;
      for (int b = 0; b < 8; b++) begin
        next = crc32_byte(next, data[8*b +: 8]);
      end
      return next;
    endfunction

    // CRC-32 of a byte string
    static function logic [31:0] crc32_of_bytes(byte unsigned bytes[$]);
      logic [31:0] state;
      state = CRC32_INIT;
      foreach (bytes[i]) begin
        state = crc32_byte(state, bytes[i]);
      end
      return state ^ CRC32_FINAL_XOR;
    endfunction

    // CRC-32 of a sector of words
    static function logic [31:0] crc32_of_words(word_t words[$]);
      logic [31:0] state;
      state = CRC32_INIT;
      foreach (words[i]) begin
        state = crc32_word(state, words[i]);
      end
      return state ^ CRC32_FINAL_XOR;
    endfunction

    // compare the CRC of "123456789" with a typed-in value
    static function bit crc32_self_check(logic [31:0] expected = CRC32_CHECK_VALUE);
      byte unsigned text[$];
      logic [31:0] value;
      text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      value = crc32_of_bytes(text);
      $display("model: CRC-32 of \"123456789\" is %08h, check value %08h: %s", value, expected,
               (value == expected) ? "ok" : "MISMATCH");
      return value == expected;
    endfunction

    // append one sector of random words to a write stream
    static function void append_sector(ref hs_wr_word_t stream[$], input int ctx, int page,
                                          int pslot, bit first, bit bad_crc = 0,
                                          bit missing_last = 0);
      word_t words[$];
      logic [31:0] crc;
      hs_wr_word_t entry;
      for (int w = 0; w < SECTOR_WORDS; w++) begin
        words.push_back({$urandom, $urandom});
      end
      crc = crc32_of_words(words);
      if (bad_crc) begin
        crc = crc ^ (32'd1 << ($urandom % 32));
      end
      for (int w = 0; w < SECTOR_WORDS; w++) begin
        entry.data = words[w];
        entry.ctx = CTX_W'(ctx);
        entry.page = PAGE_W'(page);
        entry.pslot = SLOT_W'(pslot);
        entry.first = first;
        entry.last = (w == SECTOR_WORDS - 1) && !missing_last;
        entry.crc = crc;
        stream.push_back(entry);
      end
    endfunction

    // append a page of 15 sectors to a write stream
    static function void append_page(ref hs_wr_word_t stream[$], input int ctx, int page,
                                        int pslot);
      for (int s = 0; s < N_DATA_SLOT; s++) begin
        append_sector(stream, ctx, page, pslot, s == 0);
      end
    endfunction

    // append the 15 siblings of a lost codeword to a read stream
    //   fwd_slots: siblings sent with fwd = 1; the open flag goes on the first word
    static function void append_rebuild(ref ch_rd_word_t stream[$], input int ctx,
                                           int lost_slot, logic [N_SLOT-1:0] fwd_slots,
                                           sibling_order_e order);
      int slots[$];
      int cursor[$];
      int pairs[$];
      int start;
      int pick;
      int pos;
      ch_rd_word_t entry;
      for (int s = 0; s < N_SLOT; s++) begin
        if (s != lost_slot) begin
          slots.push_back(s);
          cursor.push_back(0);
        end
      end
      start = stream.size();

      // siblings in pair-interleaved groups of two, the last group of three
      if (order == ORDER_SEQUENTIAL || order == ORDER_PAIR_INTERLEAVED) begin
        for (int group = 0; group < slots.size(); ) begin
          int members;
          members = (order == ORDER_SEQUENTIAL) ? 1 : ((slots.size() - group == 3) ? 3 : 2);
          for (int pair = 0; pair < SECTOR_WORDS / 2; pair++) begin
            for (int m = 0; m < members; m++) begin
              for (int half = 0; half < 2; half++) begin
                entry.data = {$urandom, $urandom};
                entry.ctx = CTX_W'(ctx);
                entry.slot = SLOT_W'(slots[group + m]);
                entry.off = OFF_W'(2 * pair + half);
                entry.open = 0;
                entry.fwd = fwd_slots[slots[group + m]];
                entry.acc = 1;
                stream.push_back(entry);
              end
            end
          end
          group += members;
        end
      end

      // siblings interleaved at random pair boundaries, pairs of a chunk in offset order,
      // the chunks of a sibling in offset order or shuffled
      if (order == ORDER_RANDOM_PAIRS || order == ORDER_RANDOM_CHUNKS) begin
        for (int i = 0; i < slots.size(); i++) begin
          int chunks[$];
          for (int c = 0; c < 8; c++) begin
            chunks.push_back(c);
          end
          if (order == ORDER_RANDOM_CHUNKS) begin
            chunks.shuffle();
          end
          foreach (chunks[c]) begin
            for (int pair = 0; pair < 32; pair++) begin
              pairs.push_back(64 * chunks[c] + 2 * pair);
            end
          end
          cursor[i] = 256 * i;
        end
        while (slots.size() > 0) begin
          pick = $urandom % slots.size();
          pos = pairs[cursor[pick]];
          for (int half = 0; half < 2; half++) begin
            entry.data = {$urandom, $urandom};
            entry.ctx = CTX_W'(ctx);
            entry.slot = SLOT_W'(slots[pick]);
            entry.off = OFF_W'(pos + half);
            entry.open = 0;
            entry.fwd = fwd_slots[slots[pick]];
            entry.acc = 1;
            stream.push_back(entry);
          end
          cursor[pick]++;
          if (cursor[pick] % 256 == 0) begin
            slots.delete(pick);
            cursor.delete(pick);
          end
        end
      end

      stream[start].open = 1;
    endfunction

  endclass

  // advance the CRC register by one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] state, logic [7:0] data);
    return vpf_reference::crc32_byte(state, data);
  endfunction

  // advance the CRC register by one word, byte 0 first
  function automatic logic [31:0] crc32_word(logic [31:0] state, word_t data);
    return vpf_reference::crc32_word(state, data);
  endfunction

  // CRC-32 of a byte string
  function automatic logic [31:0] crc32_of_bytes(byte unsigned bytes[$]);
    return vpf_reference::crc32_of_bytes(bytes);
  endfunction

  // CRC-32 of a sector of words
  function automatic logic [31:0] crc32_of_words(word_t words[$]);
    return vpf_reference::crc32_of_words(words);
  endfunction

  // compare the CRC of "123456789" with a typed-in value
  function automatic bit crc32_self_check(logic [31:0] expected = CRC32_CHECK_VALUE);
    return vpf_reference::crc32_self_check(expected);
  endfunction

  // chunk of a page from sector and word
  function automatic int chunk_of(int sector, int word);
    return 8 * sector + word / 64;
  endfunction

  // codeword slot of a page chunk
  function automatic logic [SLOT_W-1:0] deal_slot(int chunk, logic [SLOT_W-1:0] pslot);
    int data_slot;
    data_slot = chunk % N_DATA_SLOT;
    return SLOT_W'((data_slot >= int'(pslot)) ? data_slot + 1 : data_slot);
  endfunction

  // codeword offset of a word of a page chunk
  function automatic logic [OFF_W-1:0] deal_off(int chunk, int word);
    return OFF_W'(64 * (chunk / N_DATA_SLOT) + word % 64);
  endfunction

  // bitmap bit of a codeword chunk
  function automatic int chunk_bit(logic [SLOT_W-1:0] slot, logic [OFF_W-1:0] off);
    return 8 * int'(slot) + int'(off[8:6]);
  endfunction

  // lowest slot whose eight chunks are not all in
  function automatic logic [SLOT_W-1:0] missing_slot(logic [N_SLOT*8-1:0] bitmap);
    for (int s = 0; s < N_SLOT; s++) begin
      if (bitmap[8*s +: 8] != 8'hFF) begin
        return SLOT_W'(s);
      end
    end
    return '0;
  endfunction

  // write check of a sector's first word, ERR bit or EV_NONE
  function automatic int write_check(int ctx, bit first, int cfg_wr_ctx, ctx_state_e state,
                                     bit same_page);
    if (ctx >= N_CTX) begin
      return EV_WR_RANGE;
    end
    if (ctx >= cfg_wr_ctx) begin
      return EV_WR_KIND;
    end
    if (first && state != CTX_FREE) begin
      return EV_WR_BUSY;
    end
    if (!first && state != CTX_FREE && !(state == CTX_WRITE && same_page)) begin
      return EV_WR_BUSY;
    end
    if (!first && state == CTX_FREE) begin
      return EV_WR_UNOPENED;
    end
    return EV_NONE;
  endfunction

  // read check of an accumulated word, ERR bit or EV_NONE
  function automatic int read_check(int ctx, bit open, int cfg_wr_ctx, ctx_state_e state,
                                    bit chunk_in);
    if (ctx >= N_CTX || ctx < cfg_wr_ctx) begin
      return EV_RD_RANGE;
    end
    if (!open && state != CTX_REBUILD) begin
      return EV_RD_UNOPENED;
    end
    if (!open && chunk_in) begin
      return EV_RD_DUPLICATE;
    end
    return EV_NONE;
  endfunction

  // append one sector of random words to a write stream
  function automatic void append_sector(ref hs_wr_word_t stream[$], input int ctx, int page,
                                        int pslot, bit first, bit bad_crc = 0,
                                        bit missing_last = 0);
    vpf_reference::append_sector(stream, ctx, page, pslot, first, bad_crc, missing_last);
  endfunction

  // append a page of 15 sectors to a write stream
  function automatic void append_page(ref hs_wr_word_t stream[$], input int ctx, int page,
                                      int pslot);
    vpf_reference::append_page(stream, ctx, page, pslot);
  endfunction

  // append the 15 siblings of a lost codeword to a read stream
  //   fwd_slots: siblings sent with fwd = 1; the open flag goes on the first word
  function automatic void append_rebuild(ref ch_rd_word_t stream[$], input int ctx,
                                         int lost_slot, logic [N_SLOT-1:0] fwd_slots,
                                         sibling_order_e order);
    vpf_reference::append_rebuild(stream, ctx, lost_slot, fwd_slots, order);
  endfunction

  // one slice: contexts, checks, expected outputs and events
  class vpf_slice_model;

    // configuration, as at the cfg port
    int cfg_wr_ctx;

    // context state
    ctx_state_e state[N_CTX];
    int page[N_CTX];
    int pslot[N_CTX];
    int sectors_in[N_CTX];
    word_t bank[N_CTX][SECTOR_WORDS];
    logic [N_SLOT*8-1:0] bitmap[N_CTX];
    bit abort_pending[N_CTX];

    // read words held behind an open on a context whose write page is still open
    ch_rd_word_t held_reads[$];

    // sector at the write input
    int sector_word;
    int sector_ctx;
    int sector_event;
    logic [31:0] sector_crc;
    bit sector_framing_bad;

    // expected outputs in order: every ch_wr word, forwarded hs_rd words, rebuilt words by context
    // The rebuilt queues are a power of two in number, because Verilator 5.046 loses a
    // pop_front with a variable index into an array of queues that needs a bounds check.
    ch_wr_word_t ch_wr_expected[$];
    hs_rd_word_t forward_expected[$];
    hs_rd_word_t rebuilt_expected[1 << CTX_W][$];

    // events of sts_event, counted per bit
    int event_count[N_EVENT];

    // words seen, completed pages and rebuilds
    int write_words;
    int read_words;
    int pages_done;
    int rebuilds_done;

    function new(int wr_ctx = N_CTX - 2);
      cfg_wr_ctx = wr_ctx;
      foreach (event_count[i]) begin
        event_count[i] = 0;
      end
      reset();
    endfunction

    // rst_n: every context free and zero, pipelines empty, expected outputs dropped
    function void reset();
      for (int c = 0; c < N_CTX; c++) begin
        clear_context(c);
      end
      sector_word = 0;
      sector_ctx = 0;
      sector_event = EV_NONE;
      sector_crc = CRC32_INIT;
      sector_framing_bad = 0;
      ch_wr_expected.delete();
      forward_expected.delete();
      foreach (rebuilt_expected[c]) begin
        rebuilt_expected[c].delete();
      end
    endfunction

    function void clear_context(int ctx);
      state[ctx] = CTX_FREE;
      page[ctx] = 0;
      pslot[ctx] = 0;
      sectors_in[ctx] = 0;
      bitmap[ctx] = '0;
      abort_pending[ctx] = 0;
      for (int i = 0; i < SECTOR_WORDS; i++) begin
        bank[ctx][i] = '0;
      end
    endfunction

    function void set_cfg_wr_ctx(int value);
      cfg_wr_ctx = value;
    endfunction

    function void note_event(int bit_index);
      if (bit_index != EV_NONE) begin
        event_count[bit_index]++;
      end
    endfunction

    // busy contexts, as sts_ctx_busy shows them once the pipelines are idle
    function logic [N_CTX-1:0] busy();
      logic [N_CTX-1:0] result;
      for (int c = 0; c < N_CTX; c++) begin
        result[c] = (state[c] != CTX_FREE);
      end
      return result;
    endfunction

    // all expected outputs have been seen
    function bit outputs_empty();
      bit result;
      result = (ch_wr_expected.size() == 0) && (forward_expected.size() == 0) && (held_reads.size() == 0);
      foreach (rebuilt_expected[c]) begin
        result &= (rebuilt_expected[c].size() == 0);
      end
      return result;
    endfunction

    // abort request at the cfg port; a write-side abort waits for the sector in progress
    function void abort(int ctx);
      if (ctx >= N_CTX) begin
        return;
      end
      if (sector_word != 0 && sector_ctx == ctx && sector_event == EV_NONE) begin
        abort_pending[ctx] = 1;
      end else begin
        clear_context(ctx);
        release_held_reads();
      end
    endfunction

    // one word accepted at hs_wr
    function void write_word(hs_wr_word_t word);
      int chunk;
      int ctx;
      ch_wr_word_t out;
      bit crc_bad;

      // check the sector on its first word
      write_words++;
      if (sector_word == 0) begin
        sector_ctx = int'(word.ctx);
        sector_crc = CRC32_INIT;
        sector_framing_bad = 0;
        if (sector_ctx < N_CTX) begin
          sector_event = write_check(sector_ctx, word.first, cfg_wr_ctx, state[sector_ctx],
                                     page[sector_ctx] == int'(word.page));
        end else begin
          sector_event = EV_WR_RANGE;
        end
        note_event(sector_event);
        if (sector_event == EV_NONE && word.first) begin
          state[sector_ctx] = CTX_WRITE;
          page[sector_ctx] = int'(word.page);
          pslot[sector_ctx] = int'(word.pslot);
          sectors_in[sector_ctx] = 0;
        end
      end
      ctx = sector_ctx;

      // count the sector and its CRC
      sector_crc = crc32_word(sector_crc, word.data);
      if (word.last != (sector_word == SECTOR_WORDS - 1)) begin
        sector_framing_bad = 1;
      end
      crc_bad = (sector_word == SECTOR_WORDS - 1) &&
                ((sector_crc ^ CRC32_FINAL_XOR) != word.crc);

      // deal and accumulate an accepted sector's word
      if (sector_event == EV_NONE) begin
        chunk = chunk_of(sectors_in[ctx], sector_word);
        out.data = word.data;
        out.ctx = CTX_W'(ctx);
        out.slot = deal_slot(chunk, SLOT_W'(pslot[ctx]));
        out.off = deal_off(chunk, sector_word);
        out.parity = 0;
        out.crc_err = crc_bad;
        ch_wr_expected.push_back(out);
        bank[ctx][out.off] ^= word.data;
      end

      // end the sector at its 512th word
      if (sector_word == SECTOR_WORDS - 1) begin
        if (sector_event == EV_NONE) begin
          if (sector_framing_bad) begin
            note_event(EV_WR_FRAMING);
          end
          if (crc_bad) begin
            note_event(EV_CRC);
          end
          sectors_in[ctx]++;
          if (sectors_in[ctx] == N_DATA_SLOT) begin
            for (int i = 0; i < SECTOR_WORDS; i++) begin
              out.data = bank[ctx][i];
              out.ctx = CTX_W'(ctx);
              out.slot = SLOT_W'(pslot[ctx]);
              out.off = OFF_W'(i);
              out.parity = 1;
              out.crc_err = 0;
              ch_wr_expected.push_back(out);
            end
            pages_done++;
            clear_context(ctx);
          end
          if (abort_pending[ctx]) begin
            clear_context(ctx);
          end
          release_held_reads();
        end
        sector_word = 0;
      end else begin
        sector_word++;
      end
    endfunction

    // An open on a context whose write page is still open (cfg_wr_ctx has made it a rebuild
    // context since) waits until that page's last data word has been taken or the context is
    // aborted; the read input waits behind it.
    function bit opens_on_write_page(ch_rd_word_t word);
      int ctx;
      ctx = int'(word.ctx);
      return word.acc && word.open && ctx < N_CTX && ctx >= cfg_wr_ctx && state[ctx] == CTX_WRITE;
    endfunction

    // one word accepted at ch_rd
    function void read_word(ch_rd_word_t word);
      read_words++;
      if (held_reads.size() > 0 || opens_on_write_page(word)) begin
        held_reads.push_back(word);
      end else begin
        take_read_word(word);
      end
    endfunction

    // the held read words go on until one waits again
    function void release_held_reads();
      ch_rd_word_t word;
      while (held_reads.size() > 0 && !opens_on_write_page(held_reads[0])) begin
        word = held_reads.pop_front();
        take_read_word(word);
      end
    endfunction

    // one read word past the wait
    function void take_read_word(ch_rd_word_t word);
      int ctx;
      int check;
      hs_rd_word_t out;
      int chunks;

      // forward whatever the checks say
      ctx = int'(word.ctx);
      if (word.fwd) begin
        out.data = word.data;
        out.ctx = word.ctx;
        out.slot = word.slot;
        out.off = word.off;
        out.rebuilt = 0;
        forward_expected.push_back(out);
      end
      if (!word.acc) begin
        return;
      end

      // check the accumulated word
      if (ctx < N_CTX) begin
        check = read_check(ctx, word.open, cfg_wr_ctx, state[ctx],
                           bitmap[ctx][chunk_bit(word.slot, word.off)]);
      end else begin
        check = EV_RD_RANGE;
      end
      note_event(check);
      if (check != EV_NONE) begin
        return;
      end

      // open: abandon a rebuild still accumulating, then start afresh
      if (word.open) begin
        if (state[ctx] == CTX_REBUILD) begin
          note_event(EV_RD_ABANDON);
        end
        clear_context(ctx);
        state[ctx] = CTX_REBUILD;
      end

      // accumulate, and mark the chunk in on its last word
      bank[ctx][word.off] ^= word.data;
      if (word.off[5:0] == 6'd63) begin
        bitmap[ctx][chunk_bit(word.slot, word.off)] = 1'b1;
      end

      // the 120th chunk completes the codeword, which then leaves and frees the context
      chunks = $countones(bitmap[ctx]);
      if (chunks == N_CHUNK) begin
        for (int i = 0; i < SECTOR_WORDS; i++) begin
          out.data = bank[ctx][i];
          out.ctx = CTX_W'(ctx);
          out.slot = missing_slot(bitmap[ctx]);
          out.off = OFF_W'(i);
          out.rebuilt = 1;
          rebuilt_expected[ctx].push_back(out);
        end
        rebuilds_done++;
        clear_context(ctx);
      end
    endfunction

  endclass

endpackage
