// Reference model test

module rls_model_test;
  import rls_model_pkg::*;

  int failures;
  int checks;

  function automatic void expect_result(bit got, bit want, string what);
    checks++;
    if (got == want)
      return;
    failures++;
    if (want)
      $display("FAIL %s: %s", what, last_error);
    else
      $display("FAIL %s: the model accepted it", what);
  endfunction

  // address map cases from a file
  task automatic run_cases(string path);
    int fd;
    int line_number;
    int fields;
    string line;
    string word;
    bit [47:0] value [9];
    bit [31:0] data;
    bit [1:0] resp;
    model_packet_list_t got;
    model_packet_t want;
    int pending;
    int index;
    int bursts;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      failures++;
      return;
    end
    pending = 0;
    bursts = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
        continue;

      // register write or read
      if (word == "reg") begin
        fields = $sscanf(line, "%s %h %h", word, value[0], value[1]);
        if (fields != 3)
          word = "bad";
        else
          reg_write(value[0][11:0], value[1][31:0]);
      end
      else if (word == "read") begin
        fields = $sscanf(line, "%s %h %h %d", word, value[0], value[1], value[2]);
        if (fields != 4)
          word = "bad";
        else begin
          checks++;
          if (!reg_expected(value[0][11:0], data, resp) || data != value[1][31:0] || resp != value[2][1:0]) begin
            $display("FAIL line %0d: register 0x%03h reads 0x%08h resp %0d", line_number, value[0][11:0], data, resp);
            failures++;
          end
        end
      end
      else if (word == "reset")
        model_reset();

      // burst and its packets
      else if (word == "burst") begin
        if (pending != 0) begin
          $display("FAIL line %0d: %0d packets missing before this burst", line_number, pending);
          failures++;
        end
        fields = $sscanf(line, "%s %h %d %d %d %d", word, value[0], value[1], value[2], value[3], value[4]);
        if (fields != 6)
          word = "bad";
        else begin
          got = map_burst(value[0], int'(value[1]), int'(value[2]), int'(value[3]));
          pending = int'(value[4]);
          index = 0;
          bursts++;
          checks++;
          if (got.size() != pending) begin
            $display("FAIL line %0d: burst 0x%0h gives %0d packets, expected %0d", line_number, value[0], got.size(), pending);
            failures++;
          end
        end
      end
      else if (word == "packet") begin
        fields = $sscanf(line, "%s %d %d %d %d %h %d %d %d %d", word, value[0], value[1], value[2], value[3],
                         value[4], value[5], value[6], value[7], value[8]);
        if (fields != 10 || pending == 0)
          word = "bad";
        else begin
          want.error = value[0][0];
          want.resp = value[1][1:0];
          want.node = int'(value[2]);
          want.port = int'(value[3]);
          want.addr = value[4];
          want.beat = int'(value[5]);
          want.count = int'(value[6]);
          want.first = int'(value[7]);
          want.last = int'(value[8]);
          checks++;
          if (index >= got.size() || got[index] != want) begin
            if (index < got.size())
              $display("FAIL line %0d: packet %0d is %p", line_number, index, got[index]);
            else
              $display("FAIL line %0d: packet %0d does not exist", line_number, index);
            failures++;
          end
          index++;
          pending--;
        end
      end
      else
        word = "bad";

      if (word == "bad") begin
        $display("FAIL line %0d cannot be read: %s", line_number, line);
        failures++;
      end
    end
    $fclose(fd);
    if (pending != 0) begin
      $display("FAIL %0d packets missing at the end of %s", pending, path);
      failures++;
    end
    if (bursts == 0) begin
      $display("FAIL no burst in %s", path);
      failures++;
    end
    $display("address map: %0d bursts from %s", bursts, path);
  endtask

  // serve a read packet from remote memory
  function automatic bit serve_read(model_packet_t packet, int error_beat = -1);
    model_beats_t data;
    model_errors_t error;

    for (int i = 0; i < 4; i++) begin
      data[i] = mem_read(packet.node, packet.addr + 48'(i * 64));
      error[i] = i == error_beat;
    end
    return fabric_read(packet.node, packet.port, packet.addr, packet.beat, packet.count, data, error);
  endfunction

  function automatic bit serve_write(model_packet_t packet, bit [511:0] beats [$], bit [63:0] strobes [$], bit error);
    model_beats_t data;
    model_strobes_t strb;

    data = '{default: 0};
    strb = '{default: 0};
    for (int i = 0; i <= packet.count; i++) begin
      data[i] = beats[packet.first + i];
      strb[i] = strobes[packet.first + i];
    end
    return fabric_write(packet.node, packet.port, packet.addr, packet.beat, packet.count, data, strb, error);
  endfunction

  function automatic bit [511:0] pattern(int seed);
    bit [511:0] data;

    for (int lane = 0; lane < 16; lane++)
      data[lane*32 +: 32] = 32'(seed * 16 + lane) ^ 32'h5A00_0000;
    return data;
  endfunction

  // scoreboard sequences
  task automatic run_scoreboard();
    model_packet_list_t one;
    model_packet_list_t three;
    model_packet_list_t unmapped;
    model_packet_list_t single;
    bit [511:0] beats [$];
    bit [63:0] strobes [$];
    bit [511:0] old_beats [4];
    bit [511:0] half;
    model_packet_list_t single_beat;
    bit [511:0] value;
    int errors_before;

    model_reset();
    set_window(0, 1, 48'h1_0000_0000, 48'h1000_0000, 0, 2, 8, 1);
    one = map_burst(48'h1_0000_0000, 3, 6, 1);
    three = map_burst(48'h1_0000_0080, 7, 6, 1);
    single_beat = map_burst(48'h1_0000_0000, 0, 6, 1);

    // two IDs served out of order
    $display("scoreboard: reads of two IDs served out of order");
    push_read(1, 48'h1_0000_0080, 7, 6, 1);
    push_read(2, 48'h1_0000_0000, 3, 6, 1);
    expect_result(serve_read(one[0]), 1, "serve ID 2");
    expect_result(serve_read(three[2]), 1, "serve ID 1 packet 2");
    expect_result(serve_read(three[0]), 1, "serve ID 1 packet 0");
    for (int b = 0; b < 4; b++)
      expect_result(check_r(2, mem_read(8, 48'(b * 64)), OKAY, b == 3), 1, "R of ID 2");
    for (int b = 0; b < 2; b++)
      expect_result(check_r(1, mem_read(8, 48'h80 + 48'(b * 64)), OKAY, 0), 1, "R of ID 1 packet 0");
    expect_result(serve_read(three[1]), 1, "serve ID 1 packet 1");
    for (int b = 0; b < 4; b++)
      expect_result(check_r(1, mem_read(9, 48'(b * 64)), OKAY, 0), 1, "R of ID 1 packet 1");
    expect_result(check_r(1, mem_read(9, 0), OKAY, 0), 0, "R of ID 1 with the data of another node");
    expect_result(check_r(1, mem_read(10, 48'h40), OKAY, 0), 0, "R of ID 1 without RLAST");
    expect_result(check_r(1, 0, OKAY, 0), 0, "R of ID 1 with nothing outstanding");
    expect_result(serve_read(one[0]), 0, "read packet that nobody asked for");
    expect_result(all_done(), 1, "all reads done");

    // a read and a write of different IDs to one address
    $display("scoreboard: write and read of two IDs at one address");
    for (int b = 0; b < 4; b++)
      old_beats[b] = mem_read(8, 48'(b * 64));
    beats = '{pattern(1), pattern(2), pattern(3), pattern(4)};
    strobes = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF, 64'h1, 64'h8000_0000_0000_0000};
    push_write(3, 48'h1_0000_0000, 3, 6, 1);
    push_read(4, 48'h1_0000_0000, 3, 6, 1);
    push_read(5, 48'h1_0000_0000, 3, 6, 1);
    foreach (beats[b])
      expect_result(push_w(beats[b], strobes[b]), 1, "W beat");
    expect_result(serve_read(one[0]), 1, "serve a read before the write");
    beats[2] = pattern(9);
    expect_result(serve_write(one[0], beats, strobes, 0), 0, "write packet with wrong data");
    beats[2] = pattern(3);
    expect_result(serve_write(one[0], beats, strobes, 0), 1, "write packet");
    value = mem_read(8, 48'h40);
    half = pattern(2);
    expect_result(value[255:0] == half[255:0] && value[511:256] == old_beats[1][511:256], 1, "strobes honoured");
    expect_result(serve_read(one[0]), 1, "serve a read after the write");

    // either read may have been the later one, but not both
    errors_before = error_count;
    for (int b = 0; b < 4; b++)
      void'(check_r(5, mem_read(8, 48'(b * 64)), OKAY, b == 3));
    expect_result(error_count == errors_before, 1, "ID 5 with the value after the write");
    expect_result(check_r(4, mem_read(8, 0), OKAY, 0), 0, "ID 4 also with the value after the write");
    push_read(4, 48'h1_0000_0000, 0, 6, 1);
    push_read(12, 48'h1_0000_0000, 0, 6, 1);
    expect_result(serve_read(single_beat[0]), 1, "serve one beat");
    expect_result(check_r(12, mem_read(8, 0), OKAY, 1), 1, "ID 12 returns the served beat");
    expect_result(check_r(12, mem_read(8, 0), OKAY, 1), 0, "a second R beat of ID 12");
    expect_result(serve_read(single_beat[0]), 1, "serve one beat again");
    for (int b = 1; b < 4; b++)
      void'(check_r(4, old_beats[b], OKAY, b == 3));
    expect_result(check_r(4, mem_read(8, 0), OKAY, 1), 1, "ID 4 one-beat read");

    // write acknowledges
    $display("scoreboard: write responses");
    push_write(3, 48'h1_0000_0000, 0, 6, 1);
    expect_result(push_w(pattern(5), 64'hFFFF_FFFF_FFFF_FFFF), 1, "W beat");
    expect_result(check_b(3, OKAY), 1, "B of ID 3");
    expect_result(check_b(3, OKAY), 0, "B of ID 3 before its packet reached the fabric");
    expect_result(check_b(3, OKAY), 0, "B of ID 3 with no write outstanding");
    push_write(6, 48'h1_0000_0100, 0, 6, 1);
    push_write(6, 48'h1_0000_0100, 0, 6, 1);
    expect_result(push_w(pattern(7), 64'hFFFF_FFFF_FFFF_FFFF), 1, "W beat");
    expect_result(push_w(pattern(8), 64'hFFFF_FFFF_FFFF_FFFF), 1, "W beat");
    value = mem_read(9, 0);
    beats = '{pattern(7)};
    strobes = '{64'hFFFF_FFFF_FFFF_FFFF};
    single = map_burst(48'h1_0000_0100, 0, 6, 1);
    expect_result(serve_write(single[0], beats, strobes, 1), 1, "write acknowledged with an error");
    expect_result(mem_read(9, 0) == value, 1, "failed write leaves memory");
    beats = '{pattern(8)};
    expect_result(serve_write(single[0], beats, strobes, 0), 1, "second write acknowledged");
    expect_result(check_b(6, SLVERR), 1, "B of ID 6 with SLVERR");
    expect_result(check_b(6, SLVERR), 0, "B of ID 6 with SLVERR after a good acknowledge");
    expect_result(push_w(0, 0), 0, "W beat with no write");
    expect_result(all_done(), 1, "all done");

    // error bursts keep their place
    $display("scoreboard: error bursts");
    model_reset();
    set_window(0, 1, 48'h1_0000_0000, 48'h1000_0000, 0, 2, 8, 1);
    unmapped = map_burst(48'h0, 2, 6, 1);
    expect_result(unmapped[0].error, 1, "unmapped burst is an error");
    push_read(7, 48'h0, 2, 6, 1);
    push_read(7, 48'h1_0000_0000, 0, 6, 1);
    expect_result(serve_read(one[0]), 0, "fabric serves a read of another shape");
    single = map_burst(48'h1_0000_0000, 0, 6, 1);
    expect_result(serve_read(single[0], 0), 1, "serve ID 7 with an error beat");
    expect_result(check_r(7, 0, DECERR, 0), 1, "error beat 0");
    expect_result(check_r(7, 0, DECERR, 0), 1, "error beat 1");
    expect_result(check_r(7, 0, SLVERR, 1), 0, "error beat 2 with the wrong response");
    expect_result(check_r(7, mem_read(8, 0), OKAY, 1), 0, "fabric error beat returned as OKAY");
    push_read(7, 48'h0, 0, 6, 1);
    expect_result(check_r(7, pattern(1), DECERR, 1), 0, "error beat with data");
    push_write(8, 48'h1_0FFF_FFC0, 1, 6, 1);
    expect_result(push_w(pattern(1), 64'hFF), 1, "W beat of an error burst");
    expect_result(push_w(pattern(2), 64'hFF), 1, "W beat of an error burst");
    expect_result(check_b(8, SLVERR), 1, "B of an error burst across 4 KB");
    push_write(8, 48'h1_0000_0000, 0, 5, 1);
    expect_result(check_b(8, DECERR), 0, "B of a SLVERR burst given DECERR");
    expect_result(all_done(), 1, "all done");
    push_read(9, 48'h0, 0, 6, 1);
    expect_result(all_done(), 0, "a read left outstanding");
  endtask

  initial begin
    string path;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/model_cases.txt";
    model_reset();
    run_cases(path);
    run_scoreboard();
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0 || checks == 0)
      $fatal(1, "reference model test failed");
    $display("PASS reference model test");
    $finish;
  end

endmodule
