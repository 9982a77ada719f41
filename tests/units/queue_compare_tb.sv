// -----------------------------------------------------------------------------
// queue_compare_tb.sv    Output queue against release 1.6's, cycle by cycle
// -----------------------------------------------------------------------------
// The tile assembler feeds the queue of this release and release 1.6's queue
// with the same words; both take the same reservations and the same
// tile_ready. Every cycle, every output of the two queues must be equal.
// Traffic keeps to what the top gives a queue: a tile is reserved only with
// credit_ok, its 12 words return in position order with or without gaps,
// a slot starts only between tiles, and exponent, slot and frame numbers
// change at any cycle. tile_ready is random, with long low stretches.
// Plusargs: +seed=N, +cycles=N.

`timescale 1ns/1ps

module queue_compare_tb;

  logic         clk;
  logic         rst_n;
  logic         slot_start;
  logic [3:0]   slot_exp;
  logic [4:0]   slot_number;
  logic [7:0]   frame_count;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic [3:0]   position;
  logic         write_valid;
  logic [143:0] write_entry;
  logic         reserve;
  logic         tile_ready;

  logic         credit_ok [2];
  logic         busy [2];
  logic         tile_valid [2];
  logic [127:0] tile_data [2];
  logic [15:0]  tile_tag [2];
  logic         tile_stall [2];

  top_assembler u_assembler (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_start  (slot_start),
    .slot_exp    (slot_exp),
    .slot_number (slot_number),
    .frame_count (frame_count),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .position    (position),
    .write_valid (write_valid),
    .write_entry (write_entry)
  );

  top_out_queue u_new (
    .clk          (clk),
    .datapath_clk (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_entry  (write_entry),
    .reserve      (reserve),
    .credit_ok    (credit_ok[0]),
    .busy         (busy[0]),
    .tile_valid   (tile_valid[0]),
    .tile_data    (tile_data[0]),
    .tile_tag     (tile_tag[0]),
    .tile_ready   (tile_ready),
    .tile_stall   (tile_stall[0])
  );

  top_out_queue_r16 u_old (
    .clk          (clk),
    .datapath_clk (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_entry  (write_entry),
    .reserve      (reserve),
    .credit_ok    (credit_ok[1]),
    .busy         (busy[1]),
    .tile_valid   (tile_valid[1]),
    .tile_data    (tile_data[1]),
    .tile_tag     (tile_tag[1]),
    .tile_ready   (tile_ready),
    .tile_stall   (tile_stall[1])
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int unsigned seed;
  int          cycles;
  int          cycle;
  int          errors;
  int          words_out;
  int          tiles_reserved;
  int          tiles_returned;
  int          tiles_total;
  int          full_cycles;
  int          words_left;
  int          lag;
  int          ready_run;
  int          quiet;

  function automatic int unsigned draw(int unsigned range);
    return $urandom % range;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    rst_n = 1'b0;
    slot_start = 1'b0;
    slot_exp = '0;
    slot_number = '0;
    frame_count = '0;
    ret_valid = 1'b0;
    ret_data = '0;
    reserve = 1'b0;
    tile_ready = 1'b1;
    errors = 0;
    words_out = 0;
    tiles_reserved = 0;
    tiles_returned = 0;
    tiles_total = 0;
    full_cycles = 0;
    words_left = 0;
    lag = 0;
    ready_run = 0;
    quiet = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      // Reservations: a tile when credit_ok allows it, most cycles
      reserve = credit_ok[1] && (draw(4) != 0);
      // Returns: the reserved tiles' words in order, after a lag, with gaps
      ret_valid = 1'b0;
      slot_start = 1'b0;
      if (words_left == 0 && tiles_returned < tiles_reserved && lag == 0) begin
        words_left = 12;
        tiles_returned++;
      end
      if (lag > 0) begin
        lag--;
      end
      if (words_left > 0 && draw(8) != 0) begin
        ret_valid = 1'b1;
        ret_data = {$urandom, $urandom, $urandom, $urandom};
        words_left--;
        if (words_left == 0) begin
          lag = draw(3) == 0 ? draw(40) : 0;
        end
      end
      // A slot starts only between tiles
      if (!ret_valid && words_left == 0 && draw(300) == 0) begin
        slot_start = 1'b1;
      end
      if (draw(50) == 0) slot_exp = 4'(draw(16));
      if (draw(50) == 0) slot_number = 5'(draw(32));
      if (draw(50) == 0) frame_count = 8'(draw(256));
      // tile_ready: runs high and low of random length
      if (ready_run == 0) begin
        tile_ready = ~tile_ready;
        ready_run = tile_ready ? 1 + draw(60) : 1 + (draw(4) == 0 ? draw(400) : draw(6));
      end
      ready_run--;
      if (reserve) tiles_reserved++;
      if (reserve) tiles_total++;
      // Compare before the edge that the inputs above go into
      @(posedge clk);
      #1;
      if (credit_ok[0] !== credit_ok[1] || busy[0] !== busy[1] || tile_valid[0] !== tile_valid[1]
          || tile_data[0] !== tile_data[1] || tile_tag[0] !== tile_tag[1] || tile_stall[0] !== tile_stall[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: valid %b/%b tag %h/%h data %h/%h credit_ok %b/%b busy %b/%b stall %b/%b",
                   cycle, tile_valid[0], tile_valid[1], tile_tag[0], tile_tag[1], tile_data[0][31:0], tile_data[1][31:0],
                   credit_ok[0], credit_ok[1], busy[0], busy[1], tile_stall[0], tile_stall[1]);
        end
      end
      if (tile_valid[1] && tile_ready) words_out++;
      if (u_old.stored == 29) full_cycles++;
      // A core reset now and then, between any two cycles
      if (draw(20000) == 0) begin
        rst_n = 1'b0;
        words_left = 0;
        tiles_reserved = 0;
        tiles_returned = 0;
        lag = 0;
        #2 rst_n = 1'b1;
      end
    end
    $display("QUEUE COMPARE seed %0d cycles %0d words %0d tiles %0d cycles full %0d mismatches %0d", seed, cycles, words_out, tiles_total, full_cycles, errors);
    if (errors == 0 && words_out > cycles / 40 && full_cycles > 0) begin
      $display("QUEUE COMPARE PASS");
    end else begin
      $display("QUEUE COMPARE FAIL");
    end
    $finish;
  end

endmodule
