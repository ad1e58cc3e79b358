// Chamfer distance map of the silhouette in a forward and a backward raster
// pass at one pixel a cycle, 133 cycles a row. The backward pass works on
// nibble-mirrored words, so both passes share one datapath that walks a row
// from its first pixel in processing order. The neighbouring row is read one
// word ahead from the other macro, and results go back a word at a time.
module img_chamfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,

  output logic        sil_req,
  output logic [7:0]  sil_addr,
  input  logic [63:0] sil_rdata,

  output logic        even_req,
  output logic        even_we,
  output logic [8:0]  even_addr,
  input  logic [63:0] even_rdata,

  output logic        odd_req,
  output logic        odd_we,
  output logic [8:0]  odd_addr,
  input  logic [63:0] odd_rdata,
  output logic [63:0] map_wdata
);

  logic         backward;
  logic [7:0]   row;
  logic [7:0]   tick;
  logic         lead;
  logic         last_tick;
  logic [7:0]   load_row;
  logic [5:0]   neighbour_pair;
  logic         neighbour_exists;

  logic [127:0] sil_upper;
  logic [127:0] sil_middle;
  logic [127:0] sil_lower;
  logic [127:0] edges;

  logic         scan_active;
  logic [6:0]   scan_pixel;
  logic         update_active;
  logic [6:0]   update_pixel;
  logic         fetch;
  logic [2:0]   fetch_word;
  logic         load_first;
  logic         load_next;
  logic         write_now;
  logic [2:0]   write_word;

  logic [63:0]  current_rdata;
  logic [63:0]  neighbour_rdata;
  logic [63:0]  current_mirrored;
  logic [63:0]  neighbour_mirrored;
  logic [63:0]  edge_init;
  logic [63:0]  result_mirrored;

  logic [63:0]  init_current;
  logic [63:0]  init_next;
  logic [63:0]  neighbour_current;
  logic [63:0]  neighbour_next;
  logic [3:0]   neighbour_previous;
  logic [3:0]   right_value;
  logic [4:0]   up_term;
  logic [4:0]   left_term;
  logic [4:0]   right_term;
  logic [4:0]   side_min;
  logic [3:0]   middle_min;
  logic [3:0]   pre_min;
  logic [3:0]   pre;
  logic         pre_first;
  logic [4:0]   loop_term;
  logic [3:0]   distance;
  logic [3:0]   distance_last;
  logic [63:0]  result;

  // Rows -3 to -1 take five cycles each and only preload silhouette rows.
  assign lead = ~backward & row[7];
  assign last_tick = lead ? (tick == 8'd4) : (tick == 8'd132);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      backward <= 1'b0;
      row <= '0;
      tick <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        backward <= 1'b0;
        row <= 8'hFD;
        tick <= '0;
      end else if (busy) begin
        tick <= last_tick ? 8'd0 : tick + 8'd1;
        if (last_tick) begin
          if (!backward && row == 8'd127) begin
            backward <= 1'b1;
          end else if (backward && row == 8'd0) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            row <= backward ? row - 8'd1 : row + 8'd1;
          end
        end
      end
    end
  end

  // silhouette rows y-1, y and y+1 for the edge test of forward row y
  assign load_row = row + 8'd2;
  assign sil_req = ~backward & ~load_row[7] & ((tick == 8'd1) | (tick == 8'd2));
  assign sil_addr = {load_row[6:0], (tick == 8'd2)};

  always_ff @(posedge clk) begin
    if (!backward) begin
      if (tick == 8'd0) begin
        sil_upper <= sil_middle;
        sil_middle <= sil_lower;
        sil_lower <= '0;
      end else if (tick == 8'd3 && !load_row[7]) begin
        sil_lower[63:0] <= sil_rdata;
      end else if (tick == 8'd4 && !load_row[7]) begin
        sil_lower[127:64] <= sil_rdata;
      end
    end
  end

  // edge test, outside counts as clear
  always_ff @(posedge clk) begin
    if (!backward && tick == 8'd0)
      edges <= sil_middle & ~(sil_upper & sil_lower & {sil_middle[126:0], 1'b0} & {1'b0, sil_middle[127:1]});
    else if (load_first || load_next)
      edges <= {16'd0, edges[127:16]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_edge_init
    assign edge_init[4*i+3:4*i] = {4{~edges[i]}};
  end

  // word fetch schedule, one word ahead of the pixel pipeline
  assign scan_active = ~lead & (tick >= 8'd3) & (tick <= 8'd130);
  assign scan_pixel = 7'(tick - 8'd3);
  assign update_active = ~lead & (tick >= 8'd4) & (tick <= 8'd131);
  assign update_pixel = 7'(tick - 8'd4);

  assign fetch = (busy & ~lead & (tick == 8'd0)) | (scan_active & (scan_pixel[3:0] == 4'd0) & (scan_pixel[6:4] != 3'd7));
  assign fetch_word = (tick == 8'd0) ? 3'd0 : scan_pixel[6:4] + 3'd1;
  assign load_first = ~lead & (tick == 8'd2);
  assign load_next = scan_active & (scan_pixel[3:0] == 4'd2) & (scan_pixel[6:4] != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_now <= 1'b0;
    else
      write_now <= update_active & (update_pixel[3:0] == 4'd15);
  end

  always_ff @(posedge clk) begin
    write_word <= update_pixel[6:4];
  end

  // the current row in its own macro, the neighbour row in the other
  assign neighbour_pair = backward ? row[6:1] + {5'd0, row[0]} : row[6:1] - {5'd0, ~row[0]};
  assign neighbour_exists = backward ? (row != 8'd127) : (row != 8'd0);

  always_comb begin
    even_req = 1'b0;
    even_we = 1'b0;
    even_addr = '0;
    odd_req = 1'b0;
    odd_we = 1'b0;
    odd_addr = '0;
    if (row[0]) begin
      odd_req = write_now | (fetch & backward);
      odd_we = write_now;
      odd_addr = {row[6:1], write_now ? (write_word ^ {3{backward}}) : (fetch_word ^ {3{backward}})};
      even_req = fetch & neighbour_exists;
      even_addr = {neighbour_pair, fetch_word ^ {3{backward}}};
    end else begin
      even_req = write_now | (fetch & backward);
      even_we = write_now;
      even_addr = {row[6:1], write_now ? (write_word ^ {3{backward}}) : (fetch_word ^ {3{backward}})};
      odd_req = fetch & neighbour_exists;
      odd_addr = {neighbour_pair, fetch_word ^ {3{backward}}};
    end
  end

  assign map_wdata = result_mirrored;

  // mirror words in the backward pass
  assign current_rdata = row[0] ? odd_rdata : even_rdata;
  assign neighbour_rdata = row[0] ? even_rdata : odd_rdata;

  for (genvar i = 0; i < 16; i++) begin : g_mirror
    assign current_mirrored[4*i+3:4*i] = backward ? current_rdata[63-4*i:60-4*i] : current_rdata[4*i+3:4*i];
    assign neighbour_mirrored[4*i+3:4*i] = backward ? neighbour_rdata[63-4*i:60-4*i] : neighbour_rdata[4*i+3:4*i];
    assign result_mirrored[4*i+3:4*i] = backward ? result[63-4*i:60-4*i] : result[4*i+3:4*i];
  end

  // word registers, shifted one pixel a cycle
  always_ff @(posedge clk) begin
    if (load_first) begin
      init_current <= backward ? current_mirrored : edge_init;
      neighbour_current <= neighbour_mirrored;
    end else if (scan_active) begin
      neighbour_previous <= neighbour_current[3:0];
      if (scan_pixel[3:0] == 4'd15) begin
        init_current <= init_next;
        neighbour_current <= neighbour_next;
      end else begin
        init_current <= {4'd0, init_current[63:4]};
        neighbour_current <= {4'd0, neighbour_current[63:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      init_next <= backward ? current_mirrored : edge_init;
      neighbour_next <= neighbour_mirrored;
    end
  end

  // first stage: the four terms that do not depend on the pixel before
  assign right_value = (scan_pixel[3:0] == 4'd15) ? neighbour_next[3:0] : neighbour_current[7:4];
  assign up_term = neighbour_exists ? 5'(neighbour_current[3:0]) + 5'd3 : 5'd31;
  assign left_term = (neighbour_exists && scan_pixel != 7'd0) ? 5'(neighbour_previous) + 5'd4 : 5'd31;
  assign right_term = (neighbour_exists && scan_pixel != 7'd127) ? 5'(right_value) + 5'd4 : 5'd31;
  assign side_min = (left_term < right_term) ? left_term : right_term;
  assign middle_min = (up_term < 5'(init_current[3:0])) ? up_term[3:0] : init_current[3:0];
  assign pre_min = (side_min < 5'(middle_min)) ? side_min[3:0] : middle_min;

  always_ff @(posedge clk) begin
    if (scan_active) begin
      pre <= pre_min;
      pre_first <= (scan_pixel == 7'd0);
    end
  end

  // second stage: the loop through the pixel before
  assign loop_term = 5'(distance_last) + 5'd3;
  assign distance = (pre_first || 5'(pre) <= loop_term) ? pre : loop_term[3:0];

  always_ff @(posedge clk) begin
    if (update_active) begin
      distance_last <= distance;
      result <= {distance, result[63:4]};
    end
  end

endmodule
