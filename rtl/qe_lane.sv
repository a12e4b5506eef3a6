// Protection, rights and bounds check and address translation of one entry.
module qe_lane
  import qe_pkg::*;
(
  input  logic                  found,         // way hit, or fill of a registered key
  input  logic [PD_BITS-1:0]    way_pd,
  input  logic [63:0]           way_data,      // data_way_t
  input  logic [PD_BITS-1:0]    request_pd,
  input  logic                  right_write,   // local write needed, else local read
  input  logic [31:0]           offset,
  input  logic [32:0]           end_offset,    // offset plus length
  output logic [3:0]            status,
  output logic [47:0]           address
);

  data_way_t way;
  logic right_held;
  logic [32:0] region_size;
  logic [PAGE_BITS-1:0] page;

  assign way = data_way_t'(way_data);

  // RIGHTS
  assign right_held = right_write ? way.rights[RIGHT_LOCAL_WRITE] : way.rights[RIGHT_LOCAL_READ];

  // BOUNDS
  assign region_size = {1'b0, way.pages, 12'd0};

  // PHYSICAL ADDRESS
  assign page = way.page_base + {{(PAGE_BITS - 20){1'b0}}, offset[31:12]};
  assign address = {page, offset[11:0]};

  // STATUS, FIRST FAILING CHECK
  always_comb begin
    if (!found) begin
      status = STATUS_INVALID_KEY;
    end else if (way_pd != request_pd) begin
      status = STATUS_DOMAIN;
    end else if (!right_held) begin
      status = STATUS_RIGHTS;
    end else if (end_offset > region_size) begin
      status = STATUS_BOUNDS;
    end else begin
      status = STATUS_OK;
    end
  end

endmodule
