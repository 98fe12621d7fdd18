module scu_subbank_scheduler #(
  parameter int DEPTH = 16,
  parameter int RECORD_SLOTS = 4,
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [DEPTH-1:0]       entry_valid,
  input  logic [DEPTH-1:0]       entry_waiting,
  input  logic [DEPTH-1:0]       entry_read,
  input  logic [DEPTH-1:0][7:0]  entry_row,
  input  logic                   allocate,
  input  logic [DEPTH-1:0]       allocate_onehot,
  input  logic [5:1]             stage_valid,
  input  logic [4:1][7:0]        stage_row,
  input  logic                   stage_read,
  input  logic                   reply_full,
  input  logic [2:0]             record_fill,
  input  logic                   stop,
  output logic                   pick_valid,
  output logic [DEPTH-1:0]       pick_onehot,
  output logic [INDEX_WIDTH-1:0] pick_index
);

  logic                        age_clk;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0]            held;
  logic                        pick_read;
  logic                        reply_busy;
  logic [DEPTH-1:0]            eligible;
  logic [DEPTH-1:0]            oldest;
  logic [3:0]                  reserved;
  logic                        room;
  logic                        go;
  logic [DEPTH-1:0]            select;
  logic [INDEX_WIDTH-1:0]      select_index;

  // age order
  // ahead is kept for i < j and is set when entry i was allocated before entry j
  scu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (age_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_column
      logic ahead;

      always_ff @(posedge age_clk) begin
        if (allocate_onehot[j]) begin
          ahead <= 1'b1;
        end else if (allocate_onehot[i]) begin
          ahead <= 1'b0;
        end
      end

      assign older[i][j] = !ahead;
      assign older[j][i] = ahead;
    end
  end

  // holds
  // a row picked one to four cycles ago is held, one picked five ago is covered
  // by the write-back slot, and one picked now by the older-entry rule
  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    assign held[i] = (stage_valid[1] && (stage_row[1] == entry_row[i]))
                  || (stage_valid[2] && (stage_row[2] == entry_row[i]))
                  || (stage_valid[3] && (stage_row[3] == entry_row[i]))
                  || (stage_valid[4] && (stage_row[4] == entry_row[i]));
  end

  // eligible entries
  assign reply_busy = reply_full || stage_read || pick_read;

  assign eligible = entry_valid
                  & ~pick_onehot
                  & ~entry_waiting
                  & ~held
                  & ~(entry_read & {DEPTH{reply_busy}});

  // record reservation and write-back slot
  always_comb begin
    reserved = {1'b0, record_fill} + 4'(pick_valid);
    for (int s = 1; s <= 5; s++) begin
      reserved = reserved + 4'(stage_valid[s]);
    end
  end

  assign room = reserved < 4'(RECORD_SLOTS);
  assign go = room && !stage_valid[5] && !stop;

  // oldest eligible entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    assign oldest[i] = eligible[i] && !(|(eligible & older[i]));
  end

  assign select = oldest & {DEPTH{go}};

  always_comb begin
    select_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (select[i]) begin
        select_index = select_index | INDEX_WIDTH'(i);
      end
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      pick_read <= 1'b0;
    end else begin
      pick_valid <= |select;
      pick_onehot <= select;
      pick_read <= |(select & entry_read);
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= select_index;
  end

endmodule
