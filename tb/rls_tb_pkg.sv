// Testbench types for rls_initiator

package rls_tb_pkg;

  import rls_model_pkg::*;

  // response kinds on the RX link
  localparam int RESPONSE_BEAT = 0;
  localparam int RESPONSE_ACK = 1;
  localparam int RESPONSE_CREDIT = 2;

  typedef class tb_packet;

  // one AXI4 burst as the master sees it
  class tb_burst;
    int serial;
    bit is_write;
    int id;
    bit [47:0] addr;
    int len;
    int size;
    int burst_type;
    bit fence;
    bit error;
    model_packet_t packets [$];
    bit issued [$];
    tb_packet fabric [$];
    tb_burst barrier [$];

    // progress
    int present_step = -1;
    int accept_step = -1;
    int first_flit_step = -1;
    int response_step = -1;
    int last_ack_step = -1;
    int unissued;
    int unfinished;
    int acks_left;
    int beats_done;

    // write data
    bit [511:0] wdata [$];
    bit [63:0] wstrb [$];
    int w_delay;
    int w_step = -1;
    int w_next;
    int w_early;
  endclass

  // one packet inside the fabric
  class tb_packet;
    tb_burst burst;
    int index;
    bit is_write;
    bit abandoned;
    bit [23:0] ttag;
    int node;
    int port;
    bit [47:0] addr;
    int beat;
    int count;
    int responses_left;
    model_beats_t data;
    model_errors_t error;
    int sent_step [4];
    model_strobes_t wstrb;
    int wbeats;
  endclass

  // one response waiting in the fabric
  class tb_response;
    int kind;
    tb_packet packet;
    bit [23:0] ttag;
    int beat;
    int offset;
    bit error;
    bit [511:0] data;
    int node;
    bit droppable;
  endclass

  // random 64-byte beat
  function automatic bit [511:0] random_beat();
    bit [511:0] data;

    for (int word = 0; word < 16; word++)
      data[word*32 +: 32] = $urandom;
    return data;
  endfunction

endpackage
