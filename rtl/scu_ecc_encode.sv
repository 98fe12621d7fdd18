module scu_ecc_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // hsiao columns are the weight-3 bytes in increasing order (data bit 0 has 8'h07)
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

  logic [7:0] term [56];

  for (genvar i = 0; i < 56; i++) begin : g_term
    localparam logic [7:0] COLUMN = column(i);
    assign term[i] = COLUMN & {8{data[i]}};
  end

  always_comb begin
    check = 8'h00;
    for (int i = 0; i < 56; i++) begin
      check = check ^ term[i];
    end
  end

endmodule
