module scu_ecc_correct (
  input  logic [55:0] raw_data,
  input  logic [7:0]  syndrome,
  output logic [55:0] data,
  output logic [1:0]  status
);

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // same column order as scu_ecc_encode
  function automatic logic [7:0] column(input int index);
    logic [7:0] result;
    int count;
    int weight;
    result = 8'h00;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 3) begin
        if (count == index) begin
          result = value[7:0];
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  logic [55:0] flip;
  logic        data_error;
  logic        check_error;

  // data bit in error
  for (genvar i = 0; i < 56; i++) begin : g_flip
    localparam logic [7:0] COLUMN = column(i);
    assign flip[i] = syndrome == COLUMN;
  end

  assign data_error = |flip;

  // check bit in error
  assign check_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);

  always_comb begin
    if (syndrome == 8'h00) begin
      status = STATUS_CLEAN;
    end else if (data_error || check_error) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_UNCORRECTABLE;
    end
  end

  // an uncorrectable word is taken as zero
  assign data = (status == STATUS_UNCORRECTABLE) ? 56'd0 : (raw_data ^ flip);

endmodule
