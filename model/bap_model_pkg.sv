package bap_model_pkg;

  localparam int NUM_LINKS = 6;
  localparam int NUM_CHANNELS = 32;
  localparam int NUM_CELLS = 256;
  localparam int NUM_DESC = 128;
  localparam int MAX_QUEUES = 64;
  localparam int CELL_BYTES = 128;
  localparam int MAX_PAYLOAD = 16384;
  localparam int MAX_CREDIT = 4095;

  // cycles between an internal start and the first beat on tx, used as the
  // window in which a link-state change leaves the outcome open
  localparam int START_WINDOW = 40;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_OWN_ADDR = 16'h0004;
  localparam logic [15:0] REG_LINK_UP = 16'h0008;
  localparam logic [15:0] REG_RESERVE = 16'h000C;
  localparam logic [15:0] REG_FB_PERIOD = 16'h0010;
  localparam logic [15:0] REG_FB_CHANNEL = 16'h0014;
  localparam logic [15:0] REG_FB_MASK0 = 16'h0018;
  localparam logic [15:0] REG_FB_MASK1 = 16'h001C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] REG_FREE_CELLS = 16'h0028;
  localparam logic [15:0] REG_FREE_DESC = 16'h002C;
  localparam logic [15:0] REG_STATUS = 16'h0030;
  localparam logic [15:0] REG_DISCARD = 16'h0034;
  localparam logic [15:0] REG_DRAIN_TIME = 16'h0040;
  localparam logic [15:0] REG_DROP_ADMIT = 16'h0060;
  localparam logic [15:0] REG_DROP_MISS = 16'h0080;
  localparam logic [15:0] REG_DROP_ABORT = 16'h00A0;
  localparam logic [15:0] REG_CTRL_RX = 16'h00C0;
  localparam logic [15:0] REG_MALFORMED = 16'h00E0;
  localparam logic [15:0] REG_QUEUE_CFG = 16'h0400;
  localparam logic [15:0] REG_QUEUE_STAT = 16'h0600;
  localparam logic [15:0] REG_CREDIT = 16'h0800;
  localparam logic [15:0] REG_ROUTE = 16'h1000;
  localparam logic [15:0] REG_MAP = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4842_0100;

  // control PDU types
  localparam logic [3:0] TYPE_FEEDBACK = 4'b0000;
  localparam logic [3:0] TYPE_RLF = 4'b0011;
  localparam logic [3:0] TYPE_DETECTION = 4'b0100;
  localparam logic [3:0] TYPE_RECOVERY = 4'b0101;

  typedef enum int {
    KIND_DATA,
    KIND_CONTROL
  } kind_t;

  typedef enum int {
    OUTCOME_DELIVER,
    OUTCOME_MISS,
    OUTCOME_MAY_DROP,
    OUTCOME_DROP,
    OUTCOME_MALFORMED,
    OUTCOME_DISCARD,
    OUTCOME_LOST,
    OUTCOME_CONTROL
  } outcome_t;

  function automatic string outcome_name(outcome_t value);
    case (value)
      OUTCOME_DELIVER: return "deliver";
      OUTCOME_MISS: return "miss";
      OUTCOME_MAY_DROP: return "deliver or drop";
      OUTCOME_DROP: return "dropped at admission";
      OUTCOME_MALFORMED: return "malformed";
      OUTCOME_DISCARD: return "deliver or discard";
      OUTCOME_LOST: return "lost in reset";
      default: return "control";
    endcase
  endfunction

  function automatic logic [7:0] route_set(logic [19:0] rid);
    return rid[7:0] ^ rid[15:8] ^ {4'b0, rid[19:16]};
  endfunction

  function automatic logic [31:0] route_entry(bit valid, logic [19:0] rid, int next_hop,
                                               int alternate, bit alternate_valid);
    logic [31:0] entry;
    entry = '0;
    entry[31] = valid;
    entry[30:11] = rid;
    entry[10:8] = 3'(next_hop);
    entry[7:5] = 3'(alternate);
    entry[4] = alternate_valid;
    return entry;
  endfunction

  function automatic logic [31:0] queue_cfg_word(int egress, int channel, int alt_channel,
                                                  int limit);
    logic [31:0] word;
    word = '0;
    word[2:0] = 3'(egress);
    word[7:3] = 5'(channel);
    word[12:8] = 5'(alt_channel);
    word[24:16] = 9'(limit);
    return word;
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic int ceil_log2(int value);
    int shift;
    shift = 0;
    while ((1 << shift) < value) shift++;
    return shift;
  endfunction

  function automatic int cells_of(int payload_bytes);
    return (payload_bytes + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // a serial in the first four payload bytes names the packet at the sink
  function automatic byte unsigned payload_byte(int unsigned serial, int index);
    int unsigned mix;
    if (index < 4) return 8'(serial >> (8 * index));
    mix = (serial * 32'h9E37_79B1) ^ (int'(index) * 32'h85EB_CA77);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7:0];
  endfunction

  class bap_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h6A09_E667;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class bap_packet;
    int unsigned serial;
    int ingress;
    logic [4:0] tuser;
    kind_t kind;
    logic [9:0] destination;
    logic [9:0] path;
    logic [2:0] reserved_bits;
    int payload_length;
    byte unsigned control[];
    logic [3:0] control_type;

    bit miss;
    int queue;
    int next_hop;
    int alternate;
    bit alternate_valid;
    int normal_link;
    int normal_channel;
    int alt_link;
    int alt_channel;
    outcome_t outcome;
    bit outcome_fixed;
    int second_link;
    int second_channel;
    int flow;
    int flow_seq;
    longint send_at;

    bit accepted;
    longint accept_cycle;
    longint end_cycle;
    bit presented;
    bit delivered;
    int out_link;
    longint present_cycle;
    longint out_first_cycle;
    longint out_last_cycle;

    function new();
      kind = KIND_DATA;
      miss = 0;
      queue = -1;
      next_hop = -1;
      alternate = -1;
      alternate_valid = 0;
      normal_link = -1;
      alt_link = -1;
      outcome = OUTCOME_DELIVER;
      outcome_fixed = 0;
      second_link = -1;
      second_channel = -1;
      send_at = 0;
      flow = -1;
      flow_seq = 0;
      accepted = 0;
      presented = 0;
      delivered = 0;
      out_link = -1;
      reserved_bits = 0;
      tuser = 0;
    endfunction

    function logic [19:0] rid();
      return {destination, path};
    endfunction

    function int total_bytes();
      if (kind == KIND_DATA) return payload_length + 3;
      return control.size();
    endfunction

    function byte unsigned byte_at(int index);
      if (kind == KIND_CONTROL) return control[index];
      case (index)
        0: return {1'b1, reserved_bits, destination[9:6]};
        1: return {destination[5:0], path[9:8]};
        2: return path[7:0];
        default: return payload_byte(serial, index - 3);
      endcase
    endfunction

    function int stored_length();
      return payload_length > MAX_PAYLOAD ? MAX_PAYLOAD : payload_length;
    endfunction

    function bit oversize();
      return payload_length > MAX_PAYLOAD;
    endfunction

    function int cells();
      return cells_of(stored_length());
    endfunction

    function int out_length(int link);
      return link == 5 ? stored_length() : stored_length() + 3;
    endfunction

    // the egress rebuilds the header with the reserved bits at 0
    function byte unsigned out_byte(int link, int index);
      if (link == 5) return payload_byte(serial, index);
      case (index)
        0: return {4'b1000, destination[9:6]};
        1: return {destination[5:0], path[9:8]};
        2: return path[7:0];
        default: return payload_byte(serial, index - 3);
      endcase
    endfunction

    function int out_beats(int link);
      return (out_length(link) + 7) / 8;
    endfunction

    // full feedback entries for channels below 32, in PDU order
    function void feedback_entries(ref int channels[$], ref int values[$]);
      int channel_id;
      int unsigned size_bytes;
      int cells;
      channels.delete();
      values.delete();
      for (int i = 1; i + 4 < control.size(); i += 5) begin
        channel_id = {control[i], control[i+1]};
        size_bytes = {control[i+2], control[i+3], control[i+4]};
        cells = int'(size_bytes >> 7);
        if (cells > MAX_CREDIT) cells = MAX_CREDIT;
        if (channel_id < NUM_CHANNELS) begin
          channels.push_back(channel_id);
          values.push_back(cells);
        end
      end
    endfunction

    function string describe();
      if (kind == KIND_CONTROL)
        return $sformatf("control type %b on rx%0d (%0d bytes)", control_type, ingress,
                         control.size());
      return $sformatf("packet %0d rx%0d ch%0d rid %05h len %0d q%0d", serial, ingress, tuser,
                       rid(), payload_length + 3, queue);
    endfunction
  endclass

  function automatic bap_packet data_pdu(int unsigned serial, int ingress, int channel,
                                         logic [9:0] destination, logic [9:0] path,
                                         int pdu_bytes);
    bap_packet packet;
    packet = new();
    packet.serial = serial;
    packet.ingress = ingress;
    packet.tuser = 5'(channel);
    packet.destination = destination;
    packet.path = path;
    packet.payload_length = pdu_bytes - 3;
    return packet;
  endfunction

  function automatic bap_packet control_pdu(int ingress, logic [3:0] control_type,
                                            byte unsigned body[$], logic [2:0] reserved_bits,
                                            int channel);
    bap_packet packet;
    packet = new();
    packet.kind = KIND_CONTROL;
    packet.ingress = ingress;
    packet.tuser = 5'(channel);
    packet.control_type = control_type;
    packet.outcome = OUTCOME_CONTROL;
    packet.control = new[body.size() + 1];
    packet.control[0] = {1'b0, control_type, reserved_bits};
    foreach (body[i]) packet.control[i+1] = body[i];
    return packet;
  endfunction

  function automatic void feedback_entry(ref byte unsigned body[$], input int channel_id,
                                         input int unsigned size_bytes);
    body.push_back(8'(channel_id >> 8));
    body.push_back(8'(channel_id));
    body.push_back(8'(size_bytes >> 16));
    body.push_back(8'(size_bytes >> 8));
    body.push_back(8'(size_bytes));
  endfunction

  // queues of one link are kept in objects and reached through methods,
  // because Verilator loses queue operations on an indexed array of queues
  class packet_list;
    bap_packet items [$];

    function void push(bap_packet packet);
      items.push_back(packet);
    endfunction

    function void push_first(bap_packet packet);
      items.push_front(packet);
    endfunction

    function bap_packet pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function bap_packet at(int index);
      return items[index];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class byte_list;
    byte unsigned items [$];

    function void push(byte unsigned value);
      items.push_back(value);
    endfunction

    function int size();
      return items.size();
    endfunction

    function byte unsigned at(int index);
      return items[index];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // last cycle of a change window that is still open
  localparam longint LINK_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  // link-state changes, each with the window in which it may take effect
  class link_history;
    bit initial_state;
    longint change_from [$];
    longint change_to [$];
    bit change_state [$];

    function void clear();
      initial_state = 1'b1;
      change_from.delete();
      change_to.delete();
      change_state.delete();
    endfunction

    function void add(bit state, longint from_cycle, longint to_cycle);
      change_from.push_back(from_cycle);
      change_to.push_back(to_cycle);
      change_state.push_back(state);
    endfunction

    function void close(longint to_cycle);
      foreach (change_to[i])
        if (change_to[i] == LINK_OPEN) change_to[i] = to_cycle;
    endfunction

    function bit could_be(bit state, longint from_cycle, longint to_cycle);
      bit settled;
      settled = initial_state;
      foreach (change_to[i])
        if (change_to[i] < from_cycle) settled = change_state[i];
      if (settled == state) return 1;
      foreach (change_to[i])
        if (change_from[i] <= to_cycle && change_to[i] >= from_cycle && change_state[i] == state)
          return 1;
      return 0;
    endfunction
  endclass

  class bap_model;
    int num_queues;
    logic [9:0] own_addr;
    int reserve;
    logic [15:0] fb_period;
    logic [4:0] fb_channel;
    logic [31:0] fb_mask[2];
    logic [31:0] route[256][2];
    logic [63:0] map[256];
    int queue_egress[MAX_QUEUES];
    int queue_channel[MAX_QUEUES];
    int queue_alt_channel[MAX_QUEUES];
    int queue_limit[MAX_QUEUES];

    int credit[NUM_LINKS][NUM_CHANNELS];
    bit credit_known[NUM_LINKS][NUM_CHANNELS];
    longint credit_settle[NUM_LINKS][NUM_CHANNELS];

    link_history history[NUM_LINKS];

    function new();
      num_queues = 32;
      for (int k = 0; k < NUM_LINKS; k++) history[k] = new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      own_addr = 0;
      reserve = 16;
      fb_period = 0;
      fb_channel = 0;
      fb_mask[0] = 0;
      fb_mask[1] = 0;
      for (int s = 0; s < 256; s++) begin
        route[s][0] = 0;
        route[s][1] = 0;
        map[s] = 0;
      end
      for (int q = 0; q < MAX_QUEUES; q++) begin
        queue_egress[q] = 0;
        queue_channel[q] = 0;
        queue_alt_channel[q] = 0;
        queue_limit[q] = 256;
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        history[k].clear();
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          credit[k][c] = 0;
          credit_known[k][c] = 1;
          credit_settle[k][c] = 0;
        end
      end
    endfunction

    // tables

    function void write_route(int set, int way, logic [31:0] entry);
      route[set][way] = entry;
    endfunction

    function void write_map_word(int address, int half, logic [31:0] word);
      if (half == 0) map[address][31:0] = word;
      else map[address][63:32] = word;
    endfunction

    function logic [63:0] map_with(logic [63:0] entry, int next_hop, bit valid, int queue);
      entry[7*next_hop +: 7] = {valid, 6'(queue)};
      return entry;
    endfunction

    function void write_queue_cfg(int q, logic [31:0] word);
      queue_egress[q] = int'(word[2:0]);
      queue_channel[q] = int'(word[7:3]);
      queue_alt_channel[q] = int'(word[12:8]);
      queue_limit[q] = int'(word[24:16]);
    endfunction

    function void lookup(bap_packet packet);
      logic [19:0] rid;
      logic [7:0] set;
      logic [31:0] way;
      logic [6:0] field;
      bit hit;
      rid = packet.rid();
      hit = 0;
      packet.alternate_valid = 0;
      packet.alternate = 0;
      if (packet.destination == own_addr) begin
        hit = 1;
        packet.next_hop = 5;
      end else begin
        set = route_set(rid);
        for (int w = 1; w >= 0; w--) begin
          way = route[set][w];
          if (way[31] && way[30:11] == rid) begin
            hit = 1;
            packet.next_hop = int'(way[10:8]);
            packet.alternate = int'(way[7:5]);
            packet.alternate_valid = way[4];
          end
        end
      end
      packet.miss = 1;
      if (hit && packet.next_hop < NUM_LINKS) begin
        field = map[{3'(packet.ingress), packet.tuser}][7*packet.next_hop +: 7];
        if (field[6] && int'(field[5:0]) < num_queues) begin
          packet.miss = 0;
          packet.queue = int'(field[5:0]);
        end
      end
      if (packet.miss) begin
        packet.outcome = OUTCOME_MISS;
        return;
      end
      packet.normal_link = queue_egress[packet.queue];
      packet.normal_channel = queue_channel[packet.queue];
      packet.alt_link = packet.alternate_valid ? packet.alternate : -1;
      packet.alt_channel = queue_alt_channel[packet.queue];
      packet.flow = packet.ingress * MAX_QUEUES + packet.queue;
    endfunction

    // admission of a data PDU whose lookup hit, the ingress holding its first cell
    function bit admits(int queue, int queue_cells, int free_cells, int free_desc);
      return queue_cells < queue_limit[queue] && free_cells > reserve && free_desc > 0;
    endfunction

    // link state, with the window in which each change may take effect

    function void link_change(int link, bit state, longint from_cycle, longint to_cycle);
      history[link].add(state, from_cycle, to_cycle);
    endfunction

    function void link_settle(int link, longint to_cycle);
      history[link].close(to_cycle);
    endfunction

    function bit link_could_be(int link, bit state, longint from_cycle, longint to_cycle);
      return history[link].could_be(state, from_cycle, to_cycle);
    endfunction

    function bit link_settled_down(int link, longint cycle);
      return !link_could_be(link, 1, cycle, cycle);
    endfunction

    // where a data packet may leave: returns the channel, or -1 when not allowed
    function int allowed_channel(bap_packet packet, int link, longint cycle);
      longint start_from;
      start_from = cycle - START_WINDOW;
      if (start_from < packet.accept_cycle) start_from = packet.accept_cycle;
      if (link == packet.normal_link && link_could_be(link, 1, start_from, cycle))
        return packet.normal_channel;
      if (link == packet.alt_link && packet.alternate_valid &&
          link_could_be(link, 1, start_from, cycle) &&
          link_could_be(packet.normal_link, 0, packet.accept_cycle, cycle))
        return packet.alt_channel;
      if (link == packet.second_link) return packet.second_channel;
      return -1;
    endfunction

    // credits of child links

    // the value holds from settle_cycle on; a start before it may have seen the old one
    function void credit_write(int link, int channel, int value, longint settle_cycle);
      credit[link][channel] = value;
      credit_known[link][channel] = 1;
      credit_settle[link][channel] = settle_cycle;
    endfunction

    function void credit_forget(int link, int channel, longint until_cycle);
      credit_known[link][channel] = 0;
      if (credit_settle[link][channel] < until_cycle) credit_settle[link][channel] = until_cycle;
    endfunction

    // returns 0 when a packet started without credit
    function bit credit_start(int link, int channel, int cells, longint cycle);
      bit ok;
      ok = 1;
      if (link < 2 || link > 4) return 1;
      if (credit_known[link][channel] && cycle > credit_settle[link][channel] + START_WINDOW)
        ok = credit[link][channel] >= 1;
      credit[link][channel] = credit[link][channel] > cells ? credit[link][channel] - cells : 0;
      return ok;
    endfunction

    // own feedback PDU on a parent link: empty string when right
    function string check_own_feedback(int link, byte unsigned bytes[$], int free_high,
                                       int free_low);
      int entries;
      int total;
      int shift;
      int channel;
      int share;
      int expected_high;
      int expected_low;
      int index;
      entries = popcount32(fb_mask[link]);
      total = popcount32(fb_mask[0]) + popcount32(fb_mask[1]);
      shift = total <= 1 ? 0 : ceil_log2(total);
      if (bytes.size() == 0) return "empty feedback PDU";
      if (bytes[0] != 8'h00) return $sformatf("feedback header byte %02h, not 00", bytes[0]);
      if (bytes.size() != 1 + 5 * entries)
        return $sformatf("feedback of %0d bytes, %0d entries expected", bytes.size(), entries);
      expected_high = (free_high > reserve ? free_high - reserve : 0) >> shift;
      expected_low = (free_low > reserve ? free_low - reserve : 0) >> shift;
      index = 1;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (!fb_mask[link][c]) continue;
        channel = {bytes[index], bytes[index+1]};
        share = {bytes[index+2], bytes[index+3], bytes[index+4]};
        if (channel != c)
          return $sformatf("feedback entry %0d names channel %0d, %0d expected", (index-1)/5,
                           channel, c);
        if (share % CELL_BYTES != 0)
          return $sformatf("feedback size %0d is not whole cells", share);
        share = share / CELL_BYTES;
        if (share > expected_high || share < expected_low)
          return $sformatf("feedback share %0d cells for channel %0d, %0d to %0d expected",
                           share, c, expected_low, expected_high);
        index += 5;
      end
      return "";
    endfunction
  endclass

endpackage
