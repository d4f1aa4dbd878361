// Reference model of rls_initiator

// Usage from a testbench (import rls_model_pkg::*):
//
//   model_reset()                    core reset: registers to reset values,
//                                    scoreboard emptied, remote memory kept
//   reg_write(address, data)         the same AXI4-Lite write as the block gets
//   reg_expected(address, data, resp) value and response a read should give;
//                                    returns 0 for STATUS, DROPPED and the error log
//   map_burst(addr, len, size, burst) the packets of a burst, in order
//
//   mem_read(node, addr)             one 64-byte beat of remote memory
//   mem_write(node, addr, data, strb)
//
//   push_read(id, addr, len, size, burst)   at each AR handshake
//   push_write(id, addr, len, size, burst)  at each AW handshake
//   push_w(data, strb)                      at each W handshake
//   fabric_read(node, port, addr, beat, count, data, error)
//                                    the fabric took a read header and returns
//                                    these beats (packet-relative index 0 to
//                                    count); data is usually from mem_read
//   fabric_write(node, port, addr, beat, count, data, strb, error)
//                                    the fabric took a write packet; it is
//                                    checked and, without error, written
//   check_r(id, data, resp, last)    at each R handshake
//   check_b(id, resp)                at each B handshake
//   all_done()                       every pushed burst has completed
//
// Each check returns 1 on a match. On a mismatch it returns 0, increments
// error_count and leaves the reason in last_error, so the testbench decides how
// to report it. The model holds no timing.
//
// The fabric's packets carry no AXI ID, so a served read is matched to the
// R beats by its node, port, address and shape and by the data it carried.
// When two IDs read one packet address and a write lands between the two
// reads, either ID may take either value, and a swap between them is not seen.
// Writes are matched the same way, so concurrent writes of different IDs to
// one address should carry different data.

package rls_model_pkg;

  // window table
  typedef struct {
    bit valid;
    bit [47:0] base;
    bit [47:0] size;
    int granule;
    int nodes;
    int node_base;
    int port;
  } model_window_t;

  model_window_t windows [16];
  bit control_enable;
  bit [15:0] drain_cycles;
  bit [5:0] credit_init;
  int streams = 64;

  // one packet of a burst
  typedef struct {
    bit error;
    bit [1:0] resp;
    int node;
    int port;
    bit [47:0] addr;
    int beat;
    int count;
    int first;
    int last;
  } model_packet_t;

  typedef model_packet_t model_packet_list_t [$];
  typedef bit [511:0] model_beats_t [4];
  typedef bit [63:0] model_strobes_t [4];
  typedef bit model_errors_t [4];

  // scoreboard state
  class model_burst;
    bit is_write;
    int id;
    int len;
    bit error;
    bit [1:0] resp;
    bit acked_error;
    model_packet_t packets [$];
    bit served [$];
    bit [511:0] wdata [$];
    bit [63:0] wstrb [$];
    int next_beat;
    int packet_index;
  endclass

  class model_served;
    int node;
    int port;
    bit [47:0] addr;
    int beat;
    int count;
    model_beats_t data;
    model_errors_t error;
    bit consumed;
  endclass

  model_burst read_queue [256][$];
  model_burst write_queue [256][$];
  model_burst w_pending [$];
  model_served served_reads [$];
  model_served candidates [$];
  bit [511:0] memory [bit [47:0]];
  int error_count;
  string last_error;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  function automatic bit fail(string message);
    error_count++;
    last_error = message;
    return 0;
  endfunction

  // registers
  function automatic void reset_registers();
    foreach (windows[w])
      windows[w] = '{default: 0};
    control_enable = 0;
    drain_cycles = 16'd3000;
    credit_init = 6'd16;
  endfunction

  function automatic void set_window(int index, bit valid, bit [47:0] base, bit [47:0] size,
                                     int granule, int nodes, int node_base, int port);
    windows[index].valid = valid;
    windows[index].base = base;
    windows[index].size = size;
    windows[index].granule = granule;
    windows[index].nodes = nodes;
    windows[index].node_base = node_base;
    windows[index].port = port;
  endfunction

  function automatic void reg_write(bit [11:0] address, bit [31:0] data);
    int w;
    bit [4:0] offset;

    case (address)
      12'h004: control_enable = data[0];
      12'h00C: drain_cycles = data[15:0];
      12'h010: credit_init = data[5:0];
      default: ;
    endcase
    if (address < 12'h100 || address > 12'h2FF)
      return;

    // decode a window register
    w = int'(address[9:5]) - 8;
    offset = address[4:0];
    case (offset)
      5'h00: windows[w].base[31:8] = data[31:8];
      5'h04: windows[w].base[47:32] = data[15:0];
      5'h08: windows[w].size[31:8] = data[31:8];
      5'h0C: windows[w].size[47:32] = data[15:0];
      5'h10: begin
        windows[w].valid = data[0];
        windows[w].granule = int'(data[11:8]);
        windows[w].nodes = int'(data[18:16]);
        windows[w].node_base = int'(data[29:24]);
        windows[w].port = int'(data[31:30]);
      end
      default: ;
    endcase
  endfunction

  function automatic bit reg_expected(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int w;
    model_window_t window;

    data = 0;
    resp = OKAY;
    if (address > 12'h03F && address < 12'h100 || address > 12'h2FF) begin
      resp = SLVERR;
      return 1;
    end
    case (address)
      12'h000: data = 32'h524C_5301;
      12'h004: data = {31'd0, control_enable};
      12'h008: return 0;
      12'h00C: data = {16'd0, drain_cycles};
      12'h010: data = {26'd0, credit_init};
      12'h014: data = 32'(streams);
      12'h018: return 0;
      12'h030: return 0;
      12'h034: return 0;
      12'h038: return 0;
      default: ;
    endcase
    if (address < 12'h100)
      return 1;

    // read back a window register
    w = int'(address[9:5]) - 8;
    window = windows[w];
    case (address[4:0])
      5'h00: data = {window.base[31:8], 8'd0};
      5'h04: data = {16'd0, window.base[47:32]};
      5'h08: data = {window.size[31:8], 8'd0};
      5'h0C: data = {16'd0, window.size[47:32]};
      5'h10: data = {2'(window.port), 6'(window.node_base), 5'd0, 3'(window.nodes),
                     4'd0, 4'(window.granule), 7'd0, window.valid};
      default: ;
    endcase
    return 1;
  endfunction

  // address map
  function automatic model_packet_list_t map_burst(bit [47:0] addr, int len, int size, int burst);
    model_packet_list_t packets;
    model_packet_t packet;
    bit [48:0] start;
    bit [48:0] last_byte;
    bit [48:0] limit;
    bit [47:0] offset;
    int hit;
    int g;
    int n;
    int index;
    int beat;
    int count;

    packet = '{default: 0};
    packet.first = 0;
    packet.last = len;
    packet.count = len;

    // check the burst form, and that it stays within one 4 KB page as AXI4 requires
    start = {1'b0, addr[47:6], 6'd0};
    last_byte = start + 49'(len) * 49'd64 + 49'd63;
    if (size != 6 || burst != 1 || start[48:12] != last_byte[48:12]) begin
      packet.error = 1;
      packet.resp = SLVERR;
      packets.push_back(packet);
      return packets;
    end

    // find the window of the first byte
    hit = -1;
    for (int w = 0; w < 16; w++) begin
      limit = {1'b0, windows[w].base} + {1'b0, windows[w].size};
      if (hit < 0 && windows[w].valid && addr >= windows[w].base && {1'b0, addr} < limit)
        hit = w;
    end
    if (hit >= 0)
      limit = {1'b0, windows[hit].base} + {1'b0, windows[hit].size};
    if (hit < 0 || last_byte >= limit) begin
      packet.error = 1;
      packet.resp = DECERR;
      packets.push_back(packet);
      return packets;
    end

    // split at 256-byte boundaries
    g = 8 + windows[hit].granule;
    n = windows[hit].nodes;
    beat = 0;
    while (beat <= len) begin
      offset = start[47:0] + 48'(beat * 64) - windows[hit].base;
      index = int'((offset >> g) & ((48'd1 << n) - 48'd1));
      packet.node = (windows[hit].node_base + index) % 64;
      packet.port = windows[hit].port;
      packet.addr = ((offset >> (g + n)) << g) | (offset & ((48'd1 << g) - 48'd1));
      packet.beat = int'(offset[7:6]);
      count = 3 - packet.beat;
      if (count > len - beat)
        count = len - beat;
      packet.count = count;
      packet.first = beat;
      packet.last = beat + count;
      packets.push_back(packet);
      beat += count + 1;
    end
    return packets;
  endfunction

  // remote memory
  function automatic bit [47:0] memory_key(int node, bit [47:0] addr);
    return {6'(node), addr[47:6]};
  endfunction

  function automatic bit [511:0] mem_read(int node, bit [47:0] addr);
    bit [47:0] key;
    bit [511:0] data;

    key = memory_key(node, addr);
    if (memory.exists(key))
      return memory[key];

    // give unwritten memory a value that names its place
    for (int lane = 0; lane < 8; lane++)
      data[lane*64 +: 64] = {8'hA5, 2'd0, 6'(node), addr[47:6], 6'(lane)};
    return data;
  endfunction

  function automatic void mem_write(int node, bit [47:0] addr, bit [511:0] data, bit [63:0] strb);
    bit [511:0] value;

    value = mem_read(node, addr);
    for (int b = 0; b < 64; b++)
      if (strb[b])
        value[b*8 +: 8] = data[b*8 +: 8];
    memory[memory_key(node, addr)] = value;
  endfunction

  // scoreboard
  function automatic void scoreboard_clear();
    foreach (read_queue[id])
      read_queue[id].delete();
    foreach (write_queue[id])
      write_queue[id].delete();
    w_pending.delete();
    served_reads.delete();
    candidates.delete();
  endfunction

  function automatic void model_reset();
    reset_registers();
    scoreboard_clear();
    error_count = 0;
    last_error = "";
  endfunction

  function automatic model_burst new_burst(bit is_write, int id, bit [47:0] addr, int len, int size, int burst);
    model_burst entry;

    entry = new();
    entry.is_write = is_write;
    entry.id = id;
    entry.len = len;
    entry.packets = map_burst(addr, len, size, burst);
    entry.error = entry.packets[0].error;
    entry.resp = entry.packets[0].resp;
    foreach (entry.packets[p])
      entry.served.push_back(entry.error);
    return entry;
  endfunction

  function automatic void push_read(int id, bit [47:0] addr, int len, int size, int burst);
    read_queue[id].push_back(new_burst(0, id, addr, len, size, burst));
  endfunction

  function automatic void push_write(int id, bit [47:0] addr, int len, int size, int burst);
    model_burst entry;

    entry = new_burst(1, id, addr, len, size, burst);
    write_queue[id].push_back(entry);
    w_pending.push_back(entry);
  endfunction

  function automatic bit push_w(bit [511:0] data, bit [63:0] strb);
    model_burst entry;

    if (w_pending.size() == 0)
      return fail("W beat with no write burst waiting for data");
    entry = w_pending[0];
    entry.wdata.push_back(data);
    entry.wstrb.push_back(strb);
    if (entry.wdata.size() == entry.len + 1)
      void'(w_pending.pop_front());
    return 1;
  endfunction

  function automatic bit same_key(model_packet_t packet, int node, int port, bit [47:0] addr, int beat, int count);
    return packet.node == node && packet.port == port && packet.addr == addr &&
           packet.beat == beat && packet.count == count;
  endfunction

  function automatic bit fabric_read(int node, int port, bit [47:0] addr, int beat, int count,
                                     model_beats_t data, model_errors_t error);
    model_served record;
    model_burst entry;
    int outstanding;

    // count the packets still owed data against the records kept for them
    outstanding = 0;
    for (int id = 0; id < 256; id++)
      for (int b = 0; b < read_queue[id].size(); b++) begin
        entry = read_queue[id][b];
        for (int p = entry.packet_index; p < entry.packets.size(); p++)
          if (!entry.error && same_key(entry.packets[p], node, port, addr, beat, count))
            outstanding++;
      end
    foreach (served_reads[s])
      if (!served_reads[s].consumed && served_reads[s].node == node && served_reads[s].port == port &&
          served_reads[s].addr == addr && served_reads[s].beat == beat && served_reads[s].count == count)
        outstanding--;
    if (outstanding <= 0)
      return fail($sformatf("read packet node %0d port %0d addr 0x%0h beat %0d count %0d matches no request",
                            node, port, addr, beat, count));

    record = new();
    record.node = node;
    record.port = port;
    record.addr = addr;
    record.beat = beat;
    record.count = count;
    record.data = data;
    record.error = error;
    served_reads.push_back(record);
    return 1;
  endfunction

  function automatic bit fabric_write(int node, int port, bit [47:0] addr, int beat, int count,
                                      model_beats_t data, model_strobes_t strb, bit error);
    model_burst entry;
    model_packet_t packet;
    bit key_seen;
    bit match;

    // find the oldest unserved write packet with this key and data
    key_seen = 0;
    for (int id = 0; id < 256; id++)
      for (int b = 0; b < write_queue[id].size(); b++) begin
        entry = write_queue[id][b];
        foreach (entry.packets[p]) begin
          packet = entry.packets[p];
          if (!entry.served[p] && same_key(packet, node, port, addr, beat, count)) begin
            key_seen = 1;
            match = entry.wdata.size() > packet.last;
            for (int i = 0; i <= count && match; i++)
              match = entry.wdata[packet.first + i] == data[i] && entry.wstrb[packet.first + i] == strb[i];
            if (match) begin
              entry.served[p] = 1;
              entry.acked_error |= error;
              if (!error)
                for (int i = 0; i <= count; i++)
                  mem_write(node, addr + 48'(i * 64), data[i], strb[i]);
              return 1;
            end
          end
        end
      end
    if (key_seen)
      return fail($sformatf("write packet node %0d addr 0x%0h carries data or strobes that no request wrote",
                            node, addr));
    return fail($sformatf("write packet node %0d port %0d addr 0x%0h beat %0d count %0d matches no request",
                          node, port, addr, beat, count));
  endfunction

  function automatic bit check_r(int id, bit [511:0] data, bit [1:0] resp, bit last);
    model_burst entry;
    model_packet_t packet;
    model_served kept [$];
    int offset;
    bit expect_last;
    bit ok;

    if (read_queue[id].size() == 0)
      return fail($sformatf("R beat of ID %0d with no read outstanding", id));
    entry = read_queue[id][0];
    expect_last = entry.next_beat == entry.len;
    ok = 1;

    // check an error burst beat
    if (entry.error) begin
      if (resp != entry.resp || data != 0 || last != expect_last)
        ok = fail($sformatf("ID %0d error beat %0d: resp %0d data %s last %0d, expected resp %0d zero data last %0d",
                            id, entry.next_beat, resp, data == 0 ? "zero" : "nonzero", last, entry.resp, expect_last));
      entry.next_beat++;
      if (entry.next_beat > entry.len)
        void'(read_queue[id].pop_front());
      return ok;
    end

    // collect the served records that this packet may have received
    packet = entry.packets[entry.packet_index];
    offset = entry.next_beat - packet.first;
    if (offset == 0) begin
      candidates.delete();
      foreach (served_reads[s])
        if (!served_reads[s].consumed && served_reads[s].node == packet.node &&
            served_reads[s].port == packet.port && served_reads[s].addr == packet.addr &&
            served_reads[s].beat == packet.beat && served_reads[s].count == packet.count)
          candidates.push_back(served_reads[s]);
      if (candidates.size() == 0)
        ok = fail($sformatf("ID %0d beat %0d returned before the fabric served its packet (node %0d addr 0x%0h)",
                            id, entry.next_beat, packet.node, packet.addr));
    end

    // keep those whose beat agrees with this one
    foreach (candidates[c])
      if (candidates[c].error[offset] ? resp == SLVERR : resp == OKAY && data == candidates[c].data[offset])
        kept.push_back(candidates[c]);
    if (ok && kept.size() == 0)
      ok = fail($sformatf("ID %0d beat %0d: resp %0d or data differs from what the fabric returned for node %0d addr 0x%0h beat %0d",
                          id, entry.next_beat, resp, packet.node, packet.addr, offset));
    candidates = kept;
    if (last != expect_last)
      ok = fail($sformatf("ID %0d beat %0d: RLAST %0d, expected %0d", id, entry.next_beat, last, expect_last));

    // step to the next beat
    if (entry.next_beat == packet.last) begin
      if (candidates.size() > 0)
        candidates[0].consumed = 1;
      candidates.delete();
      foreach (served_reads[s])
        if (served_reads[s].consumed) begin
          served_reads.delete(s);
          break;
        end
      entry.packet_index++;
    end
    entry.next_beat++;
    if (entry.next_beat > entry.len)
      void'(read_queue[id].pop_front());
    return ok;
  endfunction

  function automatic bit check_b(int id, bit [1:0] resp);
    model_burst entry;
    bit [1:0] expect_resp;

    if (write_queue[id].size() == 0)
      return fail($sformatf("B of ID %0d with no write outstanding", id));
    entry = write_queue[id].pop_front();
    foreach (entry.served[p])
      if (!entry.served[p])
        return fail($sformatf("B of ID %0d before packet %0d reached the fabric", id, p));
    if (entry.error)
      expect_resp = entry.resp;
    else
      expect_resp = entry.acked_error ? SLVERR : OKAY;
    if (resp != expect_resp)
      return fail($sformatf("B of ID %0d: resp %0d, expected %0d", id, resp, expect_resp));
    return 1;
  endfunction

  function automatic bit all_done();
    foreach (read_queue[id])
      if (read_queue[id].size() > 0)
        return fail($sformatf("ID %0d has %0d read bursts outstanding", id, read_queue[id].size()));
    foreach (write_queue[id])
      if (write_queue[id].size() > 0)
        return fail($sformatf("ID %0d has %0d write bursts outstanding", id, write_queue[id].size()));
    return 1;
  endfunction

endpackage
