module clat_bank_slice #(
  parameter int BANK = 0,
  parameter int WRITE_DEPTH = 2,
  parameter int READ_DEPTH = 2
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        fwd_valid,
  input  logic [6:0]  fwd_set,
  input  logic [49:0] fwd_key,
  output logic        match,
  output logic        valid,

  input  logic        rev_command,
  input  logic [6:0]  rev_set,
  input  logic        insert_command,
  input  logic [6:0]  insert_set,
  input  logic [50:0] insert_entry,
  input  logic        table_command,
  input  logic [6:0]  table_set,
  input  logic        clear_start,
  output logic        clear_active,
  output logic        clear_last,

  input  logic        frag_write_valid,
  input  logic [5:0]  frag_write_block,
  input  logic [3:0]  frag_write_word,
  input  logic [63:0] frag_write_data,
  output logic        frag_write_ready,
  input  logic        frag_read_valid,
  input  logic [5:0]  frag_read_block,
  input  logic [3:0]  frag_read_word,
  output logic        frag_read_ready,

  output logic [50:0] entry_data,
  output logic        read_entry_valid,
  output logic        read_entry_table,
  output logic [63:0] fragment_data,
  output logic        fragment_available,
  input  logic        fragment_pop,
  output logic        queues_empty,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WRITE_POINTER = $clog2(WRITE_DEPTH);
  localparam int READ_POINTER = $clog2(READ_DEPTH);

  // forward request
  logic        fwd_request;
  logic [6:0]  fwd_request_set;
  logic [49:0] fwd_request_key;

  // fragment write queue
  logic [6:0]               write_address_queue [WRITE_DEPTH];
  logic [63:0]              write_data_queue [WRITE_DEPTH];
  logic [WRITE_POINTER-1:0] write_head;
  logic [WRITE_POINTER-1:0] write_tail;
  logic [WRITE_POINTER:0]   write_count;
  logic                     write_push;

  // fragment read requests and returned words
  logic [6:0]               read_address_queue [READ_DEPTH];
  logic [READ_POINTER-1:0]  read_head;
  logic [READ_POINTER-1:0]  read_tail;
  logic [READ_POINTER:0]    read_count;
  logic [READ_POINTER:0]    outstanding;
  logic                     read_push;
  logic [63:0]              return_queue [READ_DEPTH];
  logic [READ_POINTER-1:0]  return_head;
  logic [READ_POINTER-1:0]  return_tail;
  logic [READ_POINTER:0]    return_count;
  logic [READ_POINTER-1:0]  taken_slot;

  // table read and clear
  logic        table_pending;
  logic [6:0]  table_pending_set;
  logic [6:0]  clear_address;

  // port
  logic        serve_fwd;
  logic        serve_rev;
  logic        serve_insert;
  logic        serve_write;
  logic        serve_read;
  logic        serve_table;
  logic        serve_clear;
  logic        bank_access;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data;
  logic        entry_read;
  logic        table_read;
  logic        fragment_read;
  logic [50:0] read_register;

  // forward request, registered in every slice
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fwd_request <= 1'b0;
    end else begin
      fwd_request <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_valid) begin
      fwd_request_set <= fwd_set;
      fwd_request_key <= fwd_key;
    end
  end

  // key compare on the word read for the forward lookup
  assign valid = bank_read_data[50];
  assign match = valid && (bank_read_data[49:48] == fwd_request_key[49:48])
                       && (bank_read_data[31:0] == fwd_request_key[47:16])
                       && (bank_read_data[47:32] == fwd_request_key[15:0]);

  // port arbitration
  assign serve_fwd = fwd_request;
  assign serve_rev = !serve_fwd && rev_command;
  assign serve_insert = !serve_fwd && !rev_command && insert_command;
  assign serve_write = !serve_fwd && !rev_command && !insert_command && (write_count != 0);
  assign serve_read = !serve_fwd && !rev_command && !insert_command && (write_count == 0) && (read_count != 0);
  assign serve_table = !serve_fwd && !rev_command && !insert_command && (write_count == 0) && (read_count == 0) && table_pending && !clear_active;
  assign serve_clear = !serve_fwd && !rev_command && !insert_command && (write_count == 0) && (read_count == 0) && clear_active;

  assign bank_access = serve_fwd || serve_rev || serve_insert || serve_write || serve_read || serve_table || serve_clear;
  assign bank_write = serve_insert || serve_write || serve_clear;

  always_comb begin
    bank_address = {1'b0, clear_address};
    bank_write_data = 64'd0;
    if (serve_fwd) begin
      bank_address = {1'b0, fwd_request_set};
    end else if (serve_rev) begin
      bank_address = {1'b0, rev_set};
    end else if (serve_insert) begin
      bank_address = {1'b0, insert_set};
      bank_write_data = {13'd0, insert_entry};
    end else if (serve_write) begin
      bank_address = {1'b1, write_address_queue[write_head]};
      bank_write_data = write_data_queue[write_head];
    end else if (serve_read) begin
      bank_address = {1'b1, read_address_queue[read_head]};
    end else if (serve_table) begin
      bank_address = {1'b0, table_pending_set};
    end
  end

  clat_bank u_bank (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .access       (bank_access),
    .write        (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data),
    .bist_mode    (bist_mode),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // fragment write queue
  assign write_push = frag_write_valid && (frag_write_word[2:0] == BANK[2:0]);

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_address_queue[write_tail] <= {frag_write_block, frag_write_word[3]};
      write_data_queue[write_tail] <= frag_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      frag_write_ready <= 1'b0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 1'b1;
      end
      if (serve_write) begin
        write_head <= write_head + 1'b1;
      end
      write_count <= write_count + (WRITE_POINTER+1)'(write_push) - (WRITE_POINTER+1)'(serve_write);
      frag_write_ready <= (write_count + (WRITE_POINTER+1)'(write_push) - (WRITE_POINTER+1)'(serve_write)) < (WRITE_POINTER+1)'(WRITE_DEPTH);
    end
  end

  // fragment read requests
  assign read_push = frag_read_valid && (frag_read_word[2:0] == BANK[2:0]);

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_address_queue[read_tail] <= {frag_read_block, frag_read_word[3]};
    end
  end

  // a request holds its place until the lookup core takes the word, so the return queue cannot overflow
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      outstanding <= '0;
      frag_read_ready <= 1'b0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 1'b1;
      end
      if (serve_read) begin
        read_head <= read_head + 1'b1;
      end
      read_count <= read_count + (READ_POINTER+1)'(read_push) - (READ_POINTER+1)'(serve_read);
      outstanding <= outstanding + (READ_POINTER+1)'(read_push) - (READ_POINTER+1)'(fragment_pop);
      frag_read_ready <= (outstanding + (READ_POINTER+1)'(read_push) - (READ_POINTER+1)'(fragment_pop)) < (READ_POINTER+1)'(READ_DEPTH);
    end
  end

  // table read and clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_pending <= 1'b0;
    end else if (table_command) begin
      table_pending <= 1'b1;
    end else if (serve_table) begin
      table_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_command) begin
      table_pending_set <= table_set;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_active <= 1'b0;
      clear_address <= 7'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_address <= 7'd0;
    end else if (serve_clear) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  // the clear writes its last word in this cycle unless the port is held by
  // an access that the clear's preconditions rule out
  assign clear_last = clear_active && (clear_address == 7'd127);

  // read data, valid in the cycle after the access
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_read <= 1'b0;
      table_read <= 1'b0;
      fragment_read <= 1'b0;
      read_entry_valid <= 1'b0;
      read_entry_table <= 1'b0;
    end else begin
      entry_read <= serve_rev || serve_table;
      table_read <= serve_table;
      fragment_read <= serve_read;
      read_entry_valid <= entry_read;
      read_entry_table <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read) begin
      read_register <= bank_read_data[50:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fragment_read) begin
      return_queue[return_tail] <= bank_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_head <= '0;
      return_tail <= '0;
      return_count <= '0;
    end else begin
      if (fragment_read) begin
        return_tail <= return_tail + 1'b1;
      end
      if (fragment_pop) begin
        return_head <= return_head + 1'b1;
      end
      return_count <= return_count + (READ_POINTER+1)'(fragment_read) - (READ_POINTER+1)'(fragment_pop);
    end
  end

  // the taken word is sent from its slot in the next cycle, because the core's select
  // and a 64-bit wire along the strip do not fit in one cycle. a full return queue is
  // never written, so the slot cannot be refilled in the cycle of the take
  always_ff @(posedge clk) begin
    if (fragment_pop) begin
      taken_slot <= return_head;
    end
  end

  // entries and fragment words go to the lookup core on separate wires, because a
  // fragment word that waits for an entry read loses a cycle that the stream never regains
  assign entry_data = read_register;
  assign fragment_data = return_queue[taken_slot];
  assign fragment_available = (return_count != 0);
  assign queues_empty = (write_count == 0) && (outstanding == 0) && !table_pending;

  // preconditions
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(write_push && !frag_write_ready));
      assert (!(read_push && !frag_read_ready));
      assert (!(fragment_pop && !fragment_available));
      assert (!(fragment_read && (return_count == (READ_POINTER+1)'(READ_DEPTH))));
      assert (!(fwd_request && (rev_command || insert_command)));
      assert (!(rev_command && insert_command));
      assert (!(table_command && table_pending));
      assert (!(clear_last && !serve_clear));
    end
  end

endmodule
