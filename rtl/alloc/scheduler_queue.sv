// Ring queue behind the offer slots
module scheduler_queue
  import olt_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,
  input  logic          push_first,
  input  ring_place_t   first_entry,
  input  logic          push_second,
  input  ring_place_t   second_entry,
  output logic          room_for_first,
  input  logic          pop,
  output logic          head_valid,
  output ring_place_t   head,
  output logic          second_valid,
  output ring_place_t   second,
  input  logic          mark [2],
  output logic          marked [2],
  output logic [LLID_W:0] count
);

  localparam int STAGE_DEPTH = 4;
  localparam int ADDR_W      = LLID_W;

  // Stage pushes in registers so that a rotation and a join can both enter in
  // one cycle. A rotation waits in its slot while the stage could not also
  // take a join. The stage is a circle of four registers with a head and a
  // tail, so that no entry moves once written.
  ring_place_t       stage [STAGE_DEPTH];
  logic [2:0]        stage_count;
  logic [1:0]        stage_head;
  logic [1:0]        stage_tail;
  ring_place_t       stage_out;
  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [LLID_W:0]   stored;
  logic              reading;
  ring_place_t       front [2];
  logic              front_mark [2];
  logic [1:0]        front_count;

  ring_place_t       ram_out;
  logic              move;
  logic              move_direct;
  logic              issue_read;
  logic [2:0]        stage_left;
  logic [1:0]        front_left;

  always_comb begin
    move        = stage_count != '0;
    front_left  = front_count - 2'(pop && head_valid) + 2'(reading);
    move_direct = move && stored == '0 && front_left < 2'd2;
    issue_read  = stored != '0 && front_left < 2'd2;
    stage_left  = stage_count - 3'(move);
    room_for_first = stage_left + 3'd1 < 3'(STAGE_DEPTH);
  end

  assign stage_out  = stage[stage_head];
  assign head_valid = front_count != '0;
  assign head       = front[0];
  assign second_valid = front_count == 2'd2;
  assign second       = front[1];

  // Count the whole queue
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else begin
      count <= count + (LLID_W + 1)'(push_first && room_for_first) + (LLID_W + 1)'(push_second)
               - (LLID_W + 1)'(pop && head_valid);
    end
  end

  sdp_ram #(
    .WIDTH ($bits(ring_place_t)),
    .DEPTH (NUM_LLID)
  ) u_ring (
    .clk     (clk),
    .wr_en   (move && !move_direct),
    .wr_addr (write_ptr),
    .wr_data (stage_out),
    .rd_en   (issue_read),
    .rd_addr (read_ptr),
    .rd_data (ram_out)
  );

  // Advance the staging registers
  logic       first_in;
  logic [1:0] second_place;

  assign first_in     = push_first && room_for_first;
  assign second_place = stage_tail + 2'(first_in);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_count <= '0;
      stage_head  <= '0;
      stage_tail  <= '0;
    end else begin
      stage_count <= stage_left + 3'(first_in) + 3'(push_second);
      stage_head  <= stage_head + 2'(move);
      stage_tail  <= second_place + 2'(push_second);
    end

    for (int i = 0; i < STAGE_DEPTH; i++) begin
      if (first_in && stage_tail == 2'(i))            stage[i] <= first_entry;
      else if (push_second && second_place == 2'(i)) stage[i] <= second_entry;
    end
  end

  // Move entries through the block RAM
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      reading   <= 1'b0;
    end else begin
      if (move && !move_direct) write_ptr <= write_ptr + 1'b1;
      if (issue_read) read_ptr <= read_ptr + 1'b1;
      stored  <= stored + (LLID_W + 1)'(move && !move_direct) - (LLID_W + 1)'(issue_read);
      reading <= issue_read;
    end
  end

  // Keep two entries ready at the front
  // Only the source of each register is chosen here, so that each data bit
  // needs a single multiplexer behind the flip-flop's enable.
  typedef enum logic [1:0] {
    FROM_OWN,
    FROM_SECOND,
    FROM_RAM,
    FROM_STAGE
  } source_e;

  source_e source [2];

  always_comb begin
    logic [1:0] fill;

    source[0] = (pop && head_valid) ? FROM_SECOND : FROM_OWN;
    source[1] = FROM_OWN;
    fill      = front_count - 2'(pop && head_valid);
    if (reading) begin
      source[fill[0]] = FROM_RAM;
      fill = fill + 1'b1;
    end
    if (move_direct) source[fill[0]] = FROM_STAGE;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) front_count <= '0;
    else              front_count <= front_left + 2'(move_direct);

    unique case (source[0])
      FROM_SECOND: front[0] <= front[1];
      FROM_RAM:    front[0] <= ram_out;
      FROM_STAGE:  front[0] <= stage_out;
      default:     ;
    endcase
    unique case (source[1])
      FROM_RAM:   front[1] <= ram_out;
      FROM_STAGE: front[1] <= stage_out;
      default:    ;
    endcase
  end

  // Carry a mark with each front entry, cleared when a new entry arrives
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      front_mark[0] <= 1'b0;
      front_mark[1] <= 1'b0;
    end else begin
      front_mark[0] <= source[0] == FROM_SECOND ? front_mark[1] || mark[1]
                       : source[0] == FROM_OWN && (front_mark[0] || mark[0]);
      front_mark[1] <= source[1] == FROM_OWN && (front_mark[1] || mark[1]);
    end
  end

  assign marked = front_mark;

`ifndef SYNTHESIS
  // Check the queue limits
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(push_second && stage_left + 3'(push_first && room_for_first) >= 3'(STAGE_DEPTH)))
        else $error("scheduler_queue: join lost on a full stage");
      assert (32'(count) <= NUM_LLID)
        else $error("scheduler_queue: %0d entries", count);
      assert (count == (LLID_W + 1)'(stage_count) + stored + (LLID_W + 1)'(reading)
                       + (LLID_W + 1)'(front_count))
        else $error("scheduler_queue: count %0d out of step", count);
    end
  end
`endif

endmodule
