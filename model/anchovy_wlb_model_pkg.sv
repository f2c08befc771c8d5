// ==============================================================
// anchovy_wlb_model_pkg.sv
// Reference model of records, flits and release
// ==============================================================

`timescale 1ns/1ps

package anchovy_wlb_model_pkg;

  // ------------------------------------------------------------
  // Sizes of the built configuration
  // ------------------------------------------------------------

  // The bank count comes from the define that also sets the design's
  // default, so the bench and the design are always built alike
`ifndef LOG_BANKS
`define LOG_BANKS 8
`endif

  localparam int MASTERS         = 8;
  localparam int LOG_BANKS       = `LOG_BANKS;
  localparam int MASTER_RECORDS  = LOG_BANKS * 32;
  localparam int HOLD_ENTRIES    = 64;
  localparam int RELEASE_LIMIT   = 32;
  localparam int TAG_MODULO      = 512;
  localparam int QUEUE_BURSTS    = 4;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef logic [255:0] record_t;
  typedef logic [15:0]  header_t;
  typedef logic [143:0] flit_t;

  // ------------------------------------------------------------
  // Record fields
  // ------------------------------------------------------------

  localparam int F_DATA     = 0;
  localparam int F_STRB     = 128;
  localparam int F_ADDR     = 144;
  localparam int F_SIZE     = 184;
  localparam int F_BURST    = 187;
  localparam int F_LAST     = 189;
  localparam int F_PROT     = 190;
  localparam int F_CACHE    = 193;
  localparam int F_MASTER   = 197;
  localparam int F_TAG      = 200;
  localparam int F_EPOCH    = 209;
  localparam int F_ID       = 216;
  localparam int F_QOS      = 224;
  localparam int F_DISCARD  = 228;
  localparam int F_CHECK    = 247;
  localparam int F_PARITY   = 255;

  // Compared bits and the bits that only depend on the writer
  localparam record_t COMPARED_MASK = {56'd0, {200{1'b1}}};
  localparam record_t EPOCH_MASK    = record_t'({7{1'b1}}) << F_EPOCH;
  localparam record_t CODE_MASK     = record_t'({9{1'b1}}) << F_CHECK;

  typedef struct packed {
    logic [7:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } aw_t;

  function automatic int master_of(logic [7:0] id);
    return int'(id[7:5]);
  endfunction

  function automatic int rec_master(record_t r);
    return int'(r[F_MASTER +: 3]);
  endfunction

  function automatic int rec_tag(record_t r);
    return int'(r[F_TAG +: 9]);
  endfunction

  function automatic int rec_epoch(record_t r);
    return int'(r[F_EPOCH +: 7]);
  endfunction

  // ------------------------------------------------------------
  // Beat address
  // ------------------------------------------------------------

  function automatic logic [39:0] beat_address(aw_t aw, int beat);
    logic [39:0] bytes;
    logic [39:0] aligned;
    logic [39:0] wrap_bytes;
    logic [39:0] wrap_base;
    logic [39:0] address;

    bytes   = 40'd1 << aw.size;
    aligned = aw.addr & ~(bytes - 40'd1);
    if (beat == 0 || aw.burst == BURST_FIXED)
      return aw.addr;
    address = aligned + 40'(beat) * bytes;
    if (aw.burst == BURST_WRAP) begin
      wrap_bytes = (40'(aw.len) + 40'd1) * bytes;
      wrap_base  = aw.addr & ~(wrap_bytes - 40'd1);
      address    = wrap_base + ((address - wrap_base) % wrap_bytes);
    end
    return address;
  endfunction

  // ------------------------------------------------------------
  // SEC-DED over record bits 246 to 0
  // ------------------------------------------------------------

  // Data bit i sits at the i-th position of the 255-bit code word that is
  // not a power of two. Check bit k covers the data bits whose position has
  // bit k set, kept here as one mask per check bit.
  int unsigned position_table [247];
  record_t     check_mask     [8];
  bit          position_ready = 0;

  function automatic void build_positions();
    int i;
    i = 0;
    for (int p = 1; p < 256; p++) begin
      if ((p & (p - 1)) != 0) begin
        position_table[i] = p;
        i++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      check_mask[k] = '0;
      for (int d = 0; d < 247; d++)
        check_mask[k][d] = position_table[d][k];
    end
    position_ready = 1;
  endfunction

  function automatic logic [7:0] hamming_bits(record_t r);
    logic [7:0] check;
    if (!position_ready)
      build_positions();
    for (int k = 0; k < 8; k++)
      check[k] = ^(r & check_mask[k]);
    return check;
  endfunction

  function automatic record_t secded_encode(record_t r);
    record_t coded;
    coded               = r;
    coded[F_CHECK +: 8] = hamming_bits(r);
    coded[F_PARITY]     = 1'b0;
    coded[F_PARITY]     = ^coded[254:0];
    return coded;
  endfunction

  typedef enum int { CODE_GOOD, CODE_CORRECTED, CODE_UNCORRECTABLE } code_status_t;

  function automatic logic [7:0] syndrome(record_t r);
    return hamming_bits(r) ^ r[F_CHECK +: 8];
  endfunction

  // Odd parity marks a single error. With a zero syndrome that error is
  // in the parity bit itself, and bits 254 to 0 are intact.
  function automatic code_status_t secded_status(record_t r);
    logic [7:0] s;
    logic       odd;
    s   = syndrome(r);
    odd = ^r;
    if (s == 0 && !odd)
      return CODE_GOOD;
    if (odd)
      return CODE_CORRECTED;
    return CODE_UNCORRECTABLE;
  endfunction

  // Corrected copy of a record with at most one error
  function automatic record_t secded_correct(record_t r);
    logic [7:0] s;
    record_t    fixed;
    fixed = r;
    s     = syndrome(r);
    if (secded_status(r) != CODE_CORRECTED)
      return fixed;
    if (s == 0) begin
      fixed[F_PARITY] = ~fixed[F_PARITY];
    end else if ((s & (s - 1)) == 0) begin
      for (int k = 0; k < 8; k++)
        if (s == (8'd1 << k))
          fixed[F_CHECK + k] = ~fixed[F_CHECK + k];
    end else begin
      for (int i = 0; i < 247; i++)
        if (position_table[i] == 32'(s))
          fixed[i] = ~fixed[i];
    end
    return fixed;
  endfunction

  // ------------------------------------------------------------
  // Record build
  // ------------------------------------------------------------

  function automatic record_t build_record(aw_t aw, int beat, logic [127:0] data,
                                           logic [15:0] strb, int tag, int epoch);
    record_t r;
    r = '0;
    if (aw.lock) begin
      r[F_ADDR +: 40] = aw.addr;
      r[F_LAST]       = 1'b1;
      r[F_DISCARD]    = 1'b1;
    end else begin
      r[F_DATA +: 128] = data;
      r[F_STRB +: 16]  = strb;
      r[F_ADDR +: 40]  = beat_address(aw, beat);
      r[F_LAST]        = (beat == int'(aw.len));
    end
    r[F_SIZE   +: 3] = aw.size;
    r[F_BURST  +: 2] = aw.burst;
    r[F_PROT   +: 3] = aw.prot;
    r[F_CACHE  +: 4] = aw.cache;
    r[F_MASTER +: 3] = aw.id[7:5];
    r[F_TAG    +: 9] = 9'(tag);
    r[F_EPOCH  +: 7] = 7'(epoch);
    r[F_ID     +: 8] = aw.id;
    r[F_QOS    +: 4] = aw.qos;
    return secded_encode(r);
  endfunction

  // ------------------------------------------------------------
  // Flit pair and CRC-16
  // ------------------------------------------------------------

  localparam int H_RECORD    = 15;
  localparam int H_CREDIT    = 14;
  localparam int H_LINK_UP   = 13;
  localparam int H_CONFIRM   = 12;
  localparam int H_CONF_MAST = 9;
  localparam int H_CONF_TAG  = 0;

  function automatic header_t make_header(bit record, bit credit, bit link_up,
                                          bit confirm, int conf_master, int conf_tag);
    header_t h;
    h              = '0;
    h[H_RECORD]    = record;
    h[H_CREDIT]    = credit;
    h[H_LINK_UP]   = link_up;
    h[H_CONFIRM]   = confirm;
    if (confirm) begin
      h[H_CONF_MAST +: 3] = 3'(conf_master);
      h[H_CONF_TAG  +: 9] = 9'(conf_tag);
    end
    return h;
  endfunction

  // CRC-16, fed a byte at a time through a table of the 256 byte steps
  logic [15:0] crc_table [256];
  bit          crc_ready = 0;

  function automatic void build_crc_table();
    logic [15:0] c;
    for (int b = 0; b < 256; b++) begin
      c = 16'(b) << 8;
      for (int i = 0; i < 8; i++)
        c = {c[14:0], 1'b0} ^ (c[15] ? 16'h1021 : 16'h0000);
      crc_table[b] = c;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(header_t h, record_t r);
    logic [15:0]  crc;
    logic [271:0] stream;
    logic [7:0]   next;
    if (!crc_ready)
      build_crc_table();
    stream = {h, r};
    crc    = 16'hFFFF;
    for (int i = 33; i >= 0; i--) begin
      next = stream[8 * i +: 8];
      crc  = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ next];
    end
    return crc;
  endfunction

  function automatic flit_t flit_a(header_t h, record_t r);
    return {h, r[255:128]};
  endfunction

  function automatic flit_t flit_b(header_t h, record_t r);
    return {crc16(h, r), r[127:0]};
  endfunction

  function automatic bit pair_crc_good(flit_t a, flit_t b);
    return crc16(a[143:128], {a[127:0], b[127:0]}) == b[143:128];
  endfunction

  // ------------------------------------------------------------
  // Log placement
  // ------------------------------------------------------------

  // A record's place follows the master's capture count since the core
  // reset, taken modulo the master's share of the log. The tag counts
  // modulo 512, which is not a multiple of the share at six banks.
  function automatic int log_bank(int master, int count);
    return (master + count % MASTER_RECORDS) % LOG_BANKS;
  endfunction

  function automatic int log_row(int master, int count);
    return master * 32 + (count % MASTER_RECORDS) / LOG_BANKS;
  endfunction

  function automatic logic [31:0] log_address(int master, int count);
    return 32'((log_bank(master, count) << 8) | log_row(master, count));
  endfunction

  // ------------------------------------------------------------
  // Write stream model
  // ------------------------------------------------------------

  // One record of this SoC, from capture to release
  class record_entry;
    record_t expected;
    record_t seen;
    int      burst;
    int      index;
    int      beat_serial;
    bit      discard;
    bit      last;
    bit      sent;
    bit      released;
    realtime sent_time;
    int      bank;
    int      row;
  endclass

  // One west burst, from address to B response
  class burst_entry;
    aw_t     aw;
    int      beats;
    int      beats_taken;
    bit      address_taken;
    bit      done;
    bit      responded;
    logic [1:0] response;
  endclass

  class write_model;
    burst_entry  bursts[$];
    record_entry records[MASTERS][$];
    int          tx_master[$];
    int          tx_index[$];
    int          beat_burst;
    int          beat_number;
    logic [127:0] early_data[$];
    logic [15:0]  early_strb[$];
    int          release_next[MASTERS];
    int          id_bursts[256][$];
    int          memory_master[256][$];
    int          memory_index[256][$];
    int          outstanding;
    int          west_done;
    int          placed_beats;
    bit          beat_last[$];
    int          beat_master[$];
    int          beat_index[$];
    realtime     partner_time[MASTERS][$];
    record_t     partner_raw[MASTERS][$];
    int          partner_result[MASTERS][$];
    realtime     confirm_time[MASTERS][$];
    string       message;

    function new();
      reset();
    endfunction

    function void reset();
      bursts.delete();
      foreach (records[m])
        records[m].delete();
      tx_master.delete();
      tx_index.delete();
      early_data.delete();
      early_strb.delete();
      beat_burst  = 0;
      beat_number = 0;
      foreach (release_next[m])
        release_next[m] = 0;
      foreach (id_bursts[i]) begin
        id_bursts[i].delete();
        memory_master[i].delete();
        memory_index[i].delete();
      end
      outstanding  = 0;
      west_done    = 0;
      placed_beats = 0;
      beat_last.delete();
      beat_master.delete();
      beat_index.delete();
      clear_partner();
    endfunction

    // Partner events, which may come before this SoC captures the record
    function void clear_partner();
      foreach (partner_time[m]) begin
        partner_time[m].delete();
        partner_raw[m].delete();
        partner_result[m].delete();
        confirm_time[m].delete();
      end
    endfunction

    function void partner_record(int master, record_t raw, realtime when);
      partner_time[master].push_back(when);
      partner_raw[master].push_back(raw);
      partner_result[master].push_back(-1);
    endfunction

    function void partner_confirm(int master, realtime when);
      confirm_time[master].push_back(when);
    endfunction

    // The compare of this SoC: both copies corrected, bits 199 to 0 equal
    function bit partner_matched(int master, int index);
      record_t raw;
      bit      equal;
      if (index >= partner_raw[master].size() || !has_record(master, index))
        return 0;
      if (partner_result[master][index] >= 0)
        return partner_result[master][index] == 1;
      raw   = partner_raw[master][index];
      equal = secded_status(raw) != CODE_UNCORRECTABLE &&
              (secded_correct(raw) & COMPARED_MASK) == (records[master][index].expected & COMPARED_MASK);
      partner_result[master][index] = equal ? 1 : 0;
      return equal;
    endfunction

    function bit confirmed_before(int master, int index, realtime now);
      return index < confirm_time[master].size() && confirm_time[master][index] < now;
    endfunction

    // Address handshake on the west port
    function void take_address(aw_t aw);
      burst_entry b;
      b               = new;
      b.aw            = aw;
      b.beats         = int'(aw.len) + 1;
      b.beats_taken   = 0;
      b.address_taken = 1;
      b.done          = 0;
      b.responded     = 0;
      b.response      = RESP_OKAY;
      bursts.push_back(b);
      id_bursts[aw.id].push_back(bursts.size() - 1);
      while (early_data.size() > 0 && beat_burst < bursts.size()) begin
        place_beat(early_data.pop_front(), early_strb.pop_front());
      end
    endfunction

    // Data handshake on the west port
    function void take_beat(logic [127:0] data, logic [15:0] strb);
      if (beat_burst < bursts.size() && early_data.size() == 0)
        place_beat(data, strb);
      else begin
        early_data.push_back(data);
        early_strb.push_back(strb);
      end
    endfunction

    // Burst index that the next W beat belongs to
    function int next_beat_burst();
      return beat_burst;
    endfunction

    function bit beat_has_address();
      return beat_burst < bursts.size() && early_data.size() == 0;
    endfunction

    // Per beat, by its position in the W stream
    function bit beat_has_address_of(int serial);
      return serial < placed_beats;
    endfunction

    function bit beat_is_last(int serial);
      return serial < placed_beats && beat_last[serial];
    endfunction

    function bit record_of_beat_pending(int serial);
      if (serial >= placed_beats || beat_master[serial] < 0)
        return 0;
      return !records[beat_master[serial]][beat_index[serial]].sent;
    endfunction

    function void place_beat(logic [127:0] data, logic [15:0] strb);
      burst_entry  b;
      record_entry e;
      int          m;
      b = bursts[beat_burst];
      m = master_of(b.aw.id);
      beat_last.push_back(beat_number == b.beats - 1);
      beat_master.push_back(-1);
      beat_index.push_back(-1);
      if (!b.aw.lock || beat_number == b.beats - 1) begin
        e              = new;
        e.index        = records[m].size();
        e.bank         = log_bank(m, e.index);
        e.row          = log_row(m, e.index);
        e.expected     = build_record(b.aw, beat_number, data, strb, e.index % TAG_MODULO, 0);
        e.burst        = beat_burst;
        e.beat_serial  = placed_beats;
        e.discard      = b.aw.lock;
        e.last         = (beat_number == b.beats - 1);
        e.sent         = 0;
        e.released     = 0;
        records[m].push_back(e);
        beat_master[placed_beats] = m;
        beat_index[placed_beats]  = e.index;
        tx_master.push_back(m);
        tx_index.push_back(e.index);
      end
      b.beats_taken++;
      placed_beats++;
      beat_number++;
      if (beat_number == b.beats) begin
        beat_burst++;
        beat_number = 0;
      end
    endfunction

    // A record flit from this SoC: returns 0 and sets message on error
    function bit check_sent(record_t seen, realtime now, output int master, output int index);
      record_entry e;
      record_t     mask;
      master   = -1;
      index = -1;
      if (tx_master.size() == 0) begin
        message = $sformatf("record sent with no captured beat left: master %0d tag %0d",
                            rec_master(seen), rec_tag(seen));
        return 0;
      end
      master   = tx_master[0];
      index = tx_index[0];
      e      = records[master][index];
      mask     = ~(EPOCH_MASK | CODE_MASK);
      if ((seen & mask) != (e.expected & mask)) begin
        message = $sformatf("record differs: expected master %0d tag %0d\n  expected %h\n  seen     %h",
                            master, index % TAG_MODULO, e.expected & mask, seen & mask);
        return 0;
      end
      if (secded_status(seen) != CODE_GOOD) begin
        message = $sformatf("record master %0d tag %0d has bad check bits %h",
                            master, index % TAG_MODULO, seen[255:247]);
        return 0;
      end
      void'(tx_master.pop_front());
      void'(tx_index.pop_front());
      e.sent      = 1;
      e.seen      = seen;
      e.sent_time = now;

      // Log space returns only as releases are sent. The release of an
      // exclusive record is not seen at the ports, so every such record
      // that could have been released by now is counted as released.
      advance_discards(master, now);
      if (index - release_next[master] >= MASTER_RECORDS) begin
        message = $sformatf("record master %0d tag %0d sent with %0d records of the master unreleased, the log holds %0d for each master",
                            master, index % TAG_MODULO, index - release_next[master], MASTER_RECORDS);
        return 0;
      end
      return 1;
    endfunction

    function bit has_record(int master, int index);
      return index >= 0 && index < records[master].size();
    endfunction

    // Last record written at a bank and row, from the master that owns
    // the row. A record not yet sent gives the fields it must have.
    function bit record_at(int bank, int row, output int index, output record_t stored, output bit exact);
      int master;
      master = row / 32;
      index  = -1;
      stored = '0;
      exact  = 0;
      if (master >= MASTERS)
        return 0;
      for (int i = records[master].size() - 1; i >= 0; i--) begin
        if (records[master][i].bank == bank && records[master][i].row == row) begin
          index  = i;
          exact  = records[master][i].sent;
          stored = exact ? records[master][i].seen : records[master][i].expected;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit releasable(int master, int index, realtime now);
      record_entry e;
      if (!has_record(master, index))
        return 0;
      e = records[master][index];
      return e.sent && partner_matched(master, index) && confirmed_before(master, index, now);
    endfunction

    // Exclusive records at the head of a master release without a write
    function void advance_discards(int master, realtime now);
      record_entry e;
      while (release_next[master] < records[master].size()) begin
        e = records[master][release_next[master]];
        if (!e.discard || !releasable(master, release_next[master], now))
          break;
        e.released                 = 1;
        bursts[e.burst].done       = 1;
        bursts[e.burst].response   = RESP_SLVERR;
        release_next[master]++;
      end
    endfunction

    // A write on the east port
    function bit check_release(logic [7:0] id, logic [39:0] addr, logic [2:0] size,
                               logic [127:0] data, logic [15:0] strb, logic [3:0] cache,
                               logic [2:0] prot, logic [3:0] qos, realtime now);
      int          m;
      int          s;
      record_entry e;
      record_t     r;
      m = master_of(id);
      advance_discards(m, now);
      s = release_next[m];
      if (!has_record(m, s)) begin
        message = $sformatf("release of master %0d with no record left (id %h addr %h)", m, id, addr);
        return 0;
      end
      e = records[m][s];
      r = e.expected;
      if (e.discard) begin
        message = $sformatf("master %0d released past exclusive record tag %0d before it was confirmed",
                            m, s % TAG_MODULO);
        return 0;
      end
      if (!releasable(m, s, now)) begin
        if (!e.sent)
          message = $sformatf("release of master %0d tag %0d before it was sent", m, s % TAG_MODULO);
        else if (s >= partner_raw[m].size())
          message = $sformatf("release of master %0d tag %0d before the partner record arrived", m, s % TAG_MODULO);
        else if (!partner_matched(m, s))
          message = $sformatf("release of master %0d tag %0d without a matching partner record", m, s % TAG_MODULO);
        else
          message = $sformatf("release of master %0d tag %0d before the partner confirmed it", m, s % TAG_MODULO);
        return 0;
      end
      if (id != r[F_ID +: 8] || addr != r[F_ADDR +: 40] || size != r[F_SIZE +: 3] ||
          data != r[F_DATA +: 128] || strb != r[F_STRB +: 16] || cache != r[F_CACHE +: 4] ||
          prot != r[F_PROT +: 3] || qos != r[F_QOS +: 4]) begin
        message = $sformatf("release of master %0d tag %0d differs\n  expected id %h addr %h size %0d cache %h prot %h qos %h strb %h data %h\n  seen     id %h addr %h size %0d cache %h prot %h qos %h strb %h data %h",
                            m, s % TAG_MODULO,
                            r[F_ID +: 8], r[F_ADDR +: 40], r[F_SIZE +: 3], r[F_CACHE +: 4],
                            r[F_PROT +: 3], r[F_QOS +: 4], r[F_STRB +: 16], r[F_DATA +: 128],
                            id, addr, size, cache, prot, qos, strb, data);
        return 0;
      end
      e.released = 1;
      release_next[m]++;
      memory_master[id].push_back(m);
      memory_index[id].push_back(s);
      outstanding++;
      return 1;
    endfunction

    // A B response on the east port
    function bit check_memory_response(logic [7:0] id, logic [1:0] resp);
      int          m;
      int          s;
      record_entry e;
      if (memory_master[id].size() == 0) begin
        message = $sformatf("memory response for id %h with no write outstanding", id);
        return 0;
      end
      m = memory_master[id].pop_front();
      s = memory_index[id].pop_front();
      e = records[m][s];
      outstanding--;
      if (e.last) begin
        bursts[e.burst].done     = 1;
        bursts[e.burst].response = resp;
      end
      return 1;
    endfunction

    // A B response on the west port
    function bit check_west_response(logic [7:0] id, logic [1:0] resp, realtime now);
      burst_entry b;
      int         index;
      int         m;
      m = master_of(id);
      advance_discards(m, now);
      if (id_bursts[id].size() == 0) begin
        message = $sformatf("west response for id %h with no burst outstanding", id);
        return 0;
      end
      index = id_bursts[id][0];
      b     = bursts[index];
      if (!b.done) begin
        message = $sformatf("west response for id %h (burst %0d, address %h) before its last beat completed",
                            id, index, b.aw.addr);
        return 0;
      end
      if (resp != b.response) begin
        message = $sformatf("west response for id %h (burst %0d, address %h) is %0d, expected %0d",
                            id, index, b.aw.addr, resp, b.response);
        return 0;
      end
      void'(id_bursts[id].pop_front());
      b.responded = 1;
      west_done++;
      return 1;
    endfunction

    // Every accepted burst has had its west response
    function bit idle();
      return west_done == bursts.size() && early_data.size() == 0 && outstanding == 0;
    endfunction

    function int records_total();
      int total;
      total = 0;
      foreach (records[m])
        total += records[m].size();
      return total;
    endfunction

  endclass

  // ------------------------------------------------------------
  // Registers and the core's copy of the configuration
  // ------------------------------------------------------------

  localparam logic [31:0] ID_VALUE       = 32'h574C_4202;
  localparam int          TIMEOUT_RESET  = 32'h3F;
  localparam int          PRESCALE_RESET = 32'h429;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT   = 12'h010;
  localparam logic [11:0] ADDR_PRESCALE  = 12'h014;

  // Reload timing in PCLK edges from the first edge that samples
  // rst_core_n high, and in CLK_CORE cycles from the requesting edge
  localparam int RELOAD_SEEN_EDGE    = 2;
  localparam int RELOAD_REQUEST_EDGE = 3;
  localparam int COPY_LAND_CYCLES    = 4;
  localparam int COPY_ACK_EDGES      = 8;
  localparam int RELOAD_COUNT_LIMIT  = 53;

  // A rise of rst_core_n this close before a PCLK edge may be taken one
  // edge later. The specification gives no figure, so the bench takes a
  // margin well above any flop's setup time.
  localparam real SYNC_SETUP_NS = 0.5;

  typedef struct packed {
    logic [5:0]  timeout;
    logic [11:0] prescale;
  } config_t;

  localparam config_t CONFIG_RESET = {6'(TIMEOUT_RESET), 12'(PRESCALE_RESET)};

  function automatic string config_text(config_t value);
    return $sformatf("TIMEOUT 0x%02h PRESCALE 0x%03h", value.timeout, value.prescale);
  endfunction

  // The core's copy of TIMEOUT and PRESCALE. The model keeps every value
  // that the core may hold, once copies have landed (outcomes) and while
  // one is on its way (transient), and observations at the ports remove
  // the values that they rule out.
  class config_model;
    config_t registers;
    config_t outcomes[$];
    config_t transient[$];
    realtime pending_until;
    bit      core_in_reset;
    real     period_ns;
    real     pclk_ns;
    string   message;

    // Reload after a core reset
    realtime core_rise;
    realtime last_edge;
    bit      reload_due;
    bit      reload_late;
    int      reload_edges;
    bit      write_on_edge;
    realtime reload_landed;

    // The bench's bound for the copy of a write, which the specification
    // does not give: COPY_ACK_EDGES from the write, the bound of a copy's
    // acknowledge from its request
    real     write_copy_ns;

    // Time base from the end of the last core reset
    realtime base_start;
    bit      base_running;
    bit      base_lost;
    int      epoch_checked;
    int      epoch_failed;
    realtime epoch_last;

    // Timeout of one record, one window for each value it may see
    config_t probe_values[$];
    realtime probe_early[$];
    realtime probe_late[$];

    function new();
      registers     = CONFIG_RESET;
      outcomes.delete();
      outcomes.push_back(CONFIG_RESET);
      transient     = outcomes;
      pending_until = 0.0;
      core_in_reset = 1;
      period_ns     = 0.938;
      pclk_ns       = 10.0;
      write_copy_ns = COPY_ACK_EDGES * 10.0;
      last_edge     = -1.0;
      reload_due    = 0;
      reload_landed = 0.0;
      base_running  = 0;
      base_lost     = 0;
    endfunction

    function void set_clocks(real core_ns, real apb_ns);
      period_ns     = core_ns;
      pclk_ns       = apb_ns;
      write_copy_ns = COPY_ACK_EDGES * apb_ns;
    endfunction

    function void add(ref config_t list[$], input config_t value);
      foreach (list[i])
        if (list[i] == value)
          return;
      list.push_back(value);
    endfunction

    function void settle(realtime now);
      if (now >= pending_until)
        transient = outcomes;
    endfunction

    function bit settled(realtime now);
      settle(now);
      return now >= pending_until && outcomes.size() == 1;
    endfunction

    function string outcome_text();
      string text;
      text = "";
      foreach (outcomes[i])
        text = {text, i > 0 ? " or " : "", config_text(outcomes[i])};
      return text;
    endfunction

    // Both registers as they read, landing by the given time. A reload
    // lands before the time base can reach its first tick, so the phase
    // stays known. Any other change of PRESCALE leaves it unknown until
    // the next core reset.
    function void start_copy(realtime now, realtime lands, bit reload);
      settle(now);
      add(transient, registers);
      outcomes.delete();
      outcomes.push_back(registers);
      if (lands > pending_until)
        pending_until = lands;
      if (reload) begin
        reload_landed = lands;
      end else if (base_running) begin
        foreach (transient[i])
          if (transient[i].prescale != registers.prescale)
            base_lost = 1;
      end
    endfunction

    // ----------------------------------------------------------
    // Events at the ports
    // ----------------------------------------------------------

    // A write completing while the core is in reset, or before the
    // reload is requested, is carried by the reload
    function void register_write(logic [11:0] address, logic [31:0] data, realtime now);
      settle(now);
      if (address == ADDR_TIMEOUT)
        registers.timeout = data[5:0];
      else if (address == ADDR_PRESCALE)
        registers.prescale = data[11:0];
      else
        return;
      write_on_edge = 1;
      if (!core_in_reset && !reload_due)
        start_copy(now, now + write_copy_ns, 0);
    endfunction

    // Called on every rising PCLK edge after the transfer that completes
    // on it
    function void pclk_edge(realtime now, logic core_high, logic apb_high);
      bit write_here;
      write_here    = write_on_edge;
      write_on_edge = 0;
      last_edge     = now;
      if (!reload_due || core_high !== 1'b1)
        return;
      reload_edges++;
      if (reload_edges == 1 && now - core_rise < SYNC_SETUP_NS)
        reload_late = 1;
      if (reload_edges == RELOAD_SEEN_EDGE && apb_high !== 1'b1) begin
        reload_due = 0;
        return;
      end
      if (reload_edges < RELOAD_REQUEST_EDGE || (reload_edges == RELOAD_REQUEST_EDGE && write_here))
        return;
      reload_due = 0;
      start_copy(now, now + (reload_late ? 2.0 * pclk_ns : 0.0) + COPY_LAND_CYCLES * period_ns, 1);
    endfunction

    // After the APB side has seen the core leave reset, the reload lands
    // with the registers before the APB reset or not at all. A copy of a
    // write on its way is taken the same way.
    function void apb_reset_fall(realtime now);
      settle(now);
      if (reload_due && reload_edges >= RELOAD_SEEN_EDGE) begin
        add(transient, registers);
        outcomes   = transient;
        reload_due = 0;
        if (now + COPY_LAND_CYCLES * period_ns > pending_until)
          pending_until = now + COPY_LAND_CYCLES * period_ns;
      end else if (!core_in_reset && now < pending_until) begin
        outcomes = transient;
      end
      registers = CONFIG_RESET;
    endfunction

    // A copy in flight is dropped
    function void core_reset_fall(realtime now);
      core_in_reset = 1;
      reload_due    = 0;
      reload_landed = 0.0;
      base_running  = 0;
      outcomes.delete();
      outcomes.push_back(CONFIG_RESET);
      transient     = outcomes;
      pending_until = now;
    endfunction

    // A PCLK edge in the same step as the rise may have sampled it
    function void core_reset_rise(realtime now);
      settle(now);
      core_in_reset = 0;
      core_rise     = now;
      reload_due    = 1;
      reload_late   = 0;
      reload_edges  = 0;
      if (last_edge == now) begin
        reload_edges = 1;
        reload_late  = 1;
      end
    endfunction

    function void time_base_start(realtime now);
      base_start    = now;
      base_running  = 1;
      base_lost     = 0;
      epoch_checked = 0;
      epoch_failed  = 0;
      epoch_last    = now;
    endfunction

    // ----------------------------------------------------------
    // Checks of what the ports show
    // ----------------------------------------------------------

    function bit check_read(logic [11:0] address, logic [31:0] data, bit error);
      logic [31:0] expected;
      case (address)
        ADDR_ID:       expected = ID_VALUE;
        ADDR_TIMEOUT:  expected = 32'(registers.timeout);
        ADDR_PRESCALE: expected = 32'(registers.prescale);
        default:       return 1;
      endcase
      if (data === expected && error === 1'b0)
        return 1;
      message = $sformatf("APB read 0x%03h gave 0x%08h error %b, the registers hold 0x%08h",
                          address, data, error, expected);
      return 0;
    endfunction

    // First tick of the time base with a value. From PRESCALE 53 up it
    // comes PRESCALE + 1 cycles after the start, since the reload lands
    // before the count gets there. Below that it may come as soon as the
    // reload lands.
    function bit first_tick(config_t value, output real early, output real late);
      real step;
      step  = real'(int'(value.prescale) + 1) * period_ns;
      early = base_start + step;
      late  = early;
      if (int'(value.prescale) >= RELOAD_COUNT_LIMIT)
        return 1;
      if (reload_landed == 0.0)
        return 0;
      early = base_start + real'(value.prescale) * period_ns;
      if (reload_landed + period_ns > late)
        late = reload_landed + period_ns;
      return 1;
    endfunction

    // Microseconds counted by the time base at a flit time, from the
    // latest tick that surely passed 16 cycles before it to the latest
    // that may have passed at it
    function bit epoch_bounds(config_t value, realtime now, output int low, output int high);
      real first_early;
      real first_late;
      real step;
      real early;
      if (!base_running || base_lost || !first_tick(value, first_early, first_late))
        return 0;
      step  = real'(int'(value.prescale) + 1) * period_ns;
      early = now - 16.0 * period_ns;
      high  = now < first_early ? 0 : 1 + int'($floor((now - first_early) / step));
      low   = early < first_late ? 0 : 1 + int'($floor((early - first_late) / step));
      return 1;
    endfunction

    // Capture needs a credit, which the partner grants only after the
    // quiet time, so no record leaves before the reload has landed
    function bit check_record_time(realtime now);
      if (!reload_due && (reload_landed == 0.0 || now >= reload_landed))
        return 1;
      message = $sformatf("record sent %0.1f ns after the core reset rose, inside the reload window",
                          now - core_rise);
      return 0;
    endfunction

    function bit check_epoch(int epoch, realtime now);
      config_t kept[$];
      string   ranges;
      int      low;
      int      high;
      bit      known;
      settle(now);
      ranges = "";
      known  = 1;
      foreach (outcomes[i]) begin
        if (!epoch_bounds(outcomes[i], now, low, high)) begin
          known = 0;
          break;
        end
        for (int e = low; e <= high; e++)
          if (e % 128 == epoch) begin
            kept.push_back(outcomes[i]);
            break;
          end
      end
      if (!known)
        return 1;
      epoch_checked++;
      epoch_last = now;
      // A time base at the wrong rate fails every later record, so it is
      // reported once for each core reset
      if (kept.size() == 0) begin
        foreach (outcomes[i]) begin
          void'(epoch_bounds(outcomes[i], now, low, high));
          ranges = {ranges, $sformatf(" %0d to %0d with %s,", low % 128, high % 128, config_text(outcomes[i]))};
        end
        message   = $sformatf("epoch %0d, expected%s", epoch, ranges.substr(0, ranges.len() - 2));
        base_lost = 1;
        epoch_failed++;
        return 0;
      end
      outcomes = kept;
      settle(now);
      return 1;
    endfunction

    function void window_of(config_t value, realtime sent, output realtime early, output realtime late);
      real us_ns;
      us_ns = real'(int'(value.prescale) + 1) * period_ns;
      early = sent - 10.0 * period_ns + real'(int'(value.timeout) + 1) * us_ns;
      late  = sent + real'(int'(value.timeout) + 2) * us_ns + 20.0 * period_ns + 5.0 * pclk_ns;
    endfunction

    // A record that will not be released, sent at the given time
    function void expect_timeout(realtime sent);
      realtime early;
      realtime late;
      realtime other_early;
      realtime other_late;
      settle(sent);
      probe_values.delete();
      probe_early.delete();
      probe_late.delete();
      foreach (outcomes[i]) begin
        window_of(outcomes[i], sent, early, late);
        // A value still on its way when the record was captured may act
        // for part of its age
        if (sent < pending_until) begin
          foreach (transient[k]) begin
            window_of(transient[k], sent, other_early, other_late);
            if (other_early < early)
              early = other_early;
            if (other_late > late)
              late = other_late;
          end
        end
        probe_values.push_back(outcomes[i]);
        probe_early.push_back(early);
        probe_late.push_back(late);
      end
    endfunction

    function string probe_text();
      string text;
      text = "";
      foreach (probe_values[i])
        text = {text, i > 0 ? " or " : "",
                $sformatf("%0.1f to %0.1f ns with %s", probe_early[i], probe_late[i], config_text(probe_values[i]))};
      return text;
    endfunction

    function void keep_probes(bit keep[$]);
      config_t values[$];
      realtime early[$];
      realtime late[$];
      foreach (probe_values[i])
        if (keep[i]) begin
          values.push_back(probe_values[i]);
          early.push_back(probe_early[i]);
          late.push_back(probe_late[i]);
        end
      probe_values = values;
      probe_early  = early;
      probe_late   = late;
      outcomes     = values;
      transient    = values;
    endfunction

    function void probe_span(output realtime early, output realtime late);
      early = probe_early[0];
      late  = probe_late[0];
      foreach (probe_values[i]) begin
        if (probe_early[i] < early)
          early = probe_early[i];
        if (probe_late[i] > late)
          late = probe_late[i];
      end
    endfunction

    // Latest time at which a fault of the probe is still due, counting
    // only the values whose window opens before the limit
    function realtime probe_deadline(realtime limit);
      realtime deadline;
      deadline = 0.0;
      foreach (probe_values[i])
        if (probe_early[i] < limit && probe_late[i] > deadline)
          deadline = probe_late[i];
      return deadline;
    endfunction

    function bit observe_fault(realtime when);
      bit keep[$];
      bit any;
      any = 0;
      foreach (probe_values[i]) begin
        keep.push_back(when >= probe_early[i] && when <= probe_late[i]);
        any |= keep[i];
      end
      if (!any) begin
        message = $sformatf("timeout fault at %0.1f ns, expected %s", when, probe_text());
        return 0;
      end
      keep_probes(keep);
      return 1;
    endfunction

    function bit observe_no_fault(realtime reached);
      bit keep[$];
      bit any;
      any = 0;
      foreach (probe_values[i]) begin
        keep.push_back(probe_late[i] >= reached);
        any |= keep[i];
      end
      if (!any) begin
        message = $sformatf("no timeout fault by %0.1f ns, expected %s", reached, probe_text());
        return 0;
      end
      keep_probes(keep);
      return 1;
    endfunction

  endclass

endpackage
