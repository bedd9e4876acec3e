package htt_model;

  // command codes
  localparam logic [5:0] CMD_NOP = 6'b000000;
  localparam logic [5:0] CMD_WRP = 6'b101100;
  localparam logic [5:0] CMD_WRN = 6'b001100;
  localparam logic [5:0] CMD_RD = 6'b010100;
  localparam logic [5:0] CMD_BCAST = 6'b111010;
  localparam logic [5:0] CMD_RDR = 6'b110000;
  localparam logic [5:0] CMD_TDONE = 6'b110011;

  // channels, sides and ports
  localparam int CHAN_P = 0;
  localparam int CHAN_NP = 1;
  localparam int CHAN_R = 2;
  localparam int SIDE_A = 0;
  localparam int SIDE_B = 1;
  localparam int PORT_LOCAL = 2;

  // link patterns, as {ctl[3:0], cad[31:0]}
  localparam logic [35:0] WORD_DOWN = {4'b0101, 32'h00000000};
  localparam logic [35:0] WORD_SYNC = {4'b1111, 32'h00000000};
  localparam logic [35:0] WORD_ALIGN = {4'b0000, 32'hFFFFFFFF};

  // link timing
  localparam int DOWN_DWORDS = 64;
  localparam int SYNC_DWORDS = 16;
  localparam int SYNC_BYTES_SEEN = 16;
  localparam int UP_TIMEOUT = 255;
  localparam int CRC_WINDOW = 128;
  localparam int CRC_SLOT = 16;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // pools of one side, per channel
  localparam int LINK_DATA_SLOTS[3] = '{12, 12, 11};
  localparam int LINK_CMD_SHORTFALL[3] = '{4, 4, 5};
  localparam int HUB_CREDITS = 4;

  // type-0 configuration space
  localparam logic [15:0] CONFIG_PREFIX = 16'hFDFE;
  localparam logic [7:0] REVISION_ID = 8'h02;
  localparam logic [31:0] ERROR_DATA = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [35:0] word);
    logic feedback;
    for (int i = 35; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic bit known_command(logic [5:0] cmd);
    return cmd inside {CMD_NOP, CMD_WRP, CMD_WRN, CMD_RD, CMD_BCAST, CMD_RDR, CMD_TDONE};
  endfunction

  function automatic bit request_command(logic [5:0] cmd);
    return cmd inside {CMD_WRP, CMD_WRN, CMD_RD, CMD_BCAST};
  endfunction

  function automatic bit data_command(logic [5:0] cmd);
    return cmd inside {CMD_WRP, CMD_WRN, CMD_RDR};
  endfunction

  function automatic int command_channel(logic [5:0] cmd);
    if (cmd == CMD_WRP || cmd == CMD_BCAST)
      return CHAN_P;
    if (cmd == CMD_WRN || cmd == CMD_RD)
      return CHAN_NP;
    return CHAN_R;
  endfunction

  function automatic string side_name(int side);
    return side == SIDE_A ? "A" : side == SIDE_B ? "B" : "local";
  endfunction

  function automatic string chan_name(int chan);
    return chan == CHAN_P ? "P" : chan == CHAN_NP ? "NP" : "R";
  endfunction

  // packet as it stands on the link, in raw dwords
  class packet;
    logic [31:0] d0;
    logic [31:0] d1;
    logic [31:0] data[$];

    function logic [5:0] cmd();
      return d0[5:0];
    endfunction

    function logic [3:0] seqid();
      return is_request() ? d0[9:6] : 4'd0;
    endfunction

    function logic [4:0] unitid();
      return d0[14:10];
    endfunction

    function bit passpw();
      return d0[15];
    endfunction

    function logic [4:0] srctag();
      return d0[20:16];
    endfunction

    function logic [3:0] count();
      return d0[24:21];
    endfunction

    function bit error();
      return !is_request() && d0[25];
    endfunction

    function bit nxa();
      return !is_request() && d0[26];
    endfunction

    function logic [39:0] addr();
      return {d1, d0[31:26], 2'b00};
    endfunction

    function bit is_request();
      return request_command(cmd());
    endfunction

    function bit has_data();
      return data_command(cmd());
    endfunction

    function int chan();
      return command_channel(cmd());
    endfunction

    function int command_dwords();
      return is_request() ? 2 : 1;
    endfunction

    function int data_dwords();
      return has_data() ? int'(count()) + 1 : 0;
    endfunction

    function int total_dwords();
      return command_dwords() + data_dwords();
    endfunction

    // type-0 configuration request fields
    function bit is_config();
      logic [39:0] a;
      a = addr();
      return is_request() && a[39:24] == CONFIG_PREFIX;
    endfunction

    function logic [4:0] config_device();
      logic [39:0] a;
      a = addr();
      return a[15:11];
    endfunction

    function logic [2:0] config_function();
      logic [39:0] a;
      a = addr();
      return a[10:8];
    endfunction

    function logic [7:0] config_offset();
      return {d0[31:26], 2'b00};
    endfunction

    function logic [31:0] dword(int index);
      if (index == 0)
        return d0;
      if (index == 1 && is_request())
        return d1;
      return data[index - command_dwords()];
    endfunction

    function bit same_command(packet other);
      return d0 == other.d0 && (!is_request() || d1 == other.d1);
    endfunction

    function bit equals(packet other);
      if (!same_command(other) || data.size() != other.data.size())
        return 0;
      foreach (data[i])
        if (data[i] != other.data[i])
          return 0;
      return 1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%s unit %0d tag %0d count %0d", command_name(cmd()), unitid(), srctag(), count());
      if (is_request())
        text = {text, $sformatf(" seq %0d passpw %0d addr %h", seqid(), passpw(), addr())};
      else
        text = {text, $sformatf(" passpw %0d err %0d nxa %0d", passpw(), d0[25], d0[26])};
      if (data.size() > 0)
        text = {text, $sformatf(" data0 %h", data[0])};
      return text;
    endfunction
  endclass

  function automatic string command_name(logic [5:0] cmd);
    case (cmd)
      CMD_NOP: return "NOP";
      CMD_WRP: return "WRP";
      CMD_WRN: return "WRN";
      CMD_RD: return "RD";
      CMD_BCAST: return "BCAST";
      CMD_RDR: return "RDR";
      CMD_TDONE: return "TDONE";
      default: return $sformatf("cmd %b", cmd);
    endcase
  endfunction

  function automatic packet make_request(logic [5:0] cmd, logic [4:0] unitid, logic [4:0] srctag, logic [39:0] addr,
                                         logic [3:0] count, logic [3:0] seqid, bit passpw);
    packet p = new();
    p.d0 = {addr[7:2], 1'b0, count, srctag, passpw, unitid, seqid, cmd};
    p.d1 = addr[39:8];
    return p;
  endfunction

  function automatic packet make_response(logic [5:0] cmd, logic [4:0] unitid, logic [4:0] srctag, logic [3:0] count,
                                          bit passpw, bit error, bit nxa);
    packet p = new();
    p.d0 = {5'd0, nxa, error, count, srctag, passpw, unitid, 4'd0, cmd};
    p.d1 = 32'd0;
    return p;
  endfunction

  function automatic logic [39:0] config_address(logic [4:0] device, logic [2:0] func, logic [7:0] offset);
    return {CONFIG_PREFIX, 8'h00, device, func, offset[7:2], 2'b00};
  endfunction

  // ordering rules O1 to O3: may `later` leave before `earlier` of the same stream
  function automatic bit may_pass(packet later, packet earlier);
    if (later.chan() == earlier.chan())
      return 0;
    if (later.chan() != CHAN_P && !later.passpw() && earlier.chan() == CHAN_P)
      return 0;
    if (later.is_request() && later.seqid() != 0 && earlier.is_request() && earlier.seqid() == later.seqid() &&
        earlier.unitid() == later.unitid())
      return 0;
    if (later.is_request() && later.seqid() != 0 && later.chan() == CHAN_NP && earlier.chan() == CHAN_P)
      return 0;
    if (later.is_request() && later.seqid() != 0 && later.chan() == CHAN_P && earlier.is_request() &&
        earlier.chan() == CHAN_NP && earlier.seqid() != 0)
      return 0;
    return 1;
  endfunction

  // configuration registers of the tunnel's own function
  class config_model;
    logic [2:0] units;
    logic [4:0] base_unitid;
    bit upstream_b;
    bit link_fail[2];
    bit init_complete[2];
    bit end_of_chain[2];
    bit crc_force[2];
    bit crc_flood[2];
    bit crc_error[2];
    bit protocol_error[2];
    int crc_errors[2];
    logic [19:0] window_base[2];
    logic [19:0] window_limit[2];

    function new(logic [2:0] units);
      this.units = units;
      reset();
    endfunction

    function void reset();
      base_unitid = 0;
      upstream_b = 0;
      for (int s = 0; s < 2; s++) begin
        link_fail[s] = 0;
        init_complete[s] = 0;
        end_of_chain[s] = 0;
        crc_force[s] = 0;
        crc_flood[s] = 0;
        crc_error[s] = 0;
        protocol_error[s] = 0;
        crc_errors[s] = 0;
        window_base[s] = 20'hFFFFF;
        window_limit[s] = 20'h00000;
      end
    endfunction

    function int upstream();
      return upstream_b ? SIDE_B : SIDE_A;
    endfunction

    function logic [31:0] link_register(int side);
      return {8'd0, 8'(crc_errors[side]), 6'd0, protocol_error[side], crc_error[side], 1'b0, end_of_chain[side],
              init_complete[side], link_fail[side], crc_force[side], 1'b0, crc_flood[side], 1'b0};
    endfunction

    function logic [31:0] read(logic [7:0] offset);
      case (offset)
        8'h00: return {16'h7A01, 16'hF0B0};
        8'h04: return 32'h0010_0000;
        8'h08: return {24'h068000, REVISION_ID};
        8'h34: return 32'h0000_0040;
        8'h40: return {5'd0, upstream_b, 2'd0, units, base_unitid, 8'd0, 8'h08};
        8'h44: return link_register(SIDE_A);
        8'h48: return link_register(SIDE_B);
        8'h50: return {12'd0, window_base[0]};
        8'h54: return {12'd0, window_limit[0]};
        8'h58: return {12'd0, window_base[1]};
        8'h5C: return {12'd0, window_limit[1]};
        default: return 32'd0;
      endcase
    endfunction

    function void write(logic [7:0] offset, logic [31:0] value);
      int side;
      case (offset)
        8'h40: begin
          base_unitid = value[20:16];
          upstream_b = value[26];
        end
        8'h44, 8'h48: begin
          side = offset == 8'h44 ? SIDE_A : SIDE_B;
          if (value[4])
            link_fail[side] = 0;
          end_of_chain[side] = value[6];
          crc_force[side] = value[3];
          crc_flood[side] = value[1];
          if (value[8])
            crc_error[side] = 0;
          if (value[9])
            protocol_error[side] = 0;
        end
        8'h50: window_base[0] = value[19:0];
        8'h54: window_limit[0] = value[19:0];
        8'h58: window_base[1] = value[19:0];
        8'h5C: window_limit[1] = value[19:0];
        default: ;
      endcase
    endfunction

    // link events that the registers record
    function void link_up(int side);
      init_complete[side] = 1;
    endfunction

    function void link_down(int side);
      if (init_complete[side])
        link_fail[side] = 1;
      init_complete[side] = 0;
    endfunction

    function void record_crc_error(int side);
      crc_error[side] = 1;
      if (crc_errors[side] < 255)
        crc_errors[side]++;
    endfunction

    // with CrcFlood set, a CRC error takes the side's link down as a protocol error does
    function bit crc_error_takes_link_down(int side);
      return crc_flood[side];
    endfunction

    function void record_protocol_error(int side);
      protocol_error[side] = 1;
    endfunction

    function bit in_window(logic [39:0] addr);
      for (int w = 0; w < 2; w++)
        if (addr[39:20] >= window_base[w] && addr[39:20] <= window_limit[w])
          return 1;
      return 0;
    endfunction

    function bit hub_unit(logic [4:0] unitid);
      return unitid >= base_unitid && int'(unitid) <= int'(base_unitid) + int'(units);
    endfunction
  endclass

  // destinations of a packet received on a link, before the far side's state is applied
  typedef struct packed {
    bit far_side;
    bit local_port;
    bit config_regs;
  } route_t;

  function automatic route_t decode(packet p, int side, config_model cfg);
    route_t route;
    route = '0;
    if (side != cfg.upstream()) begin
      route.far_side = 1;
    end else if (p.cmd() == CMD_BCAST) begin
      route.far_side = 1;
      route.local_port = 1;
    end else if (p.is_request() && cfg.in_window(p.addr())) begin
      route.local_port = 1;
    end else if (p.is_config() && p.config_device() == cfg.base_unitid && p.config_function() == 0) begin
      route.config_regs = 1;
    end else if (p.is_config() && cfg.hub_unit(p.config_device())) begin
      route.local_port = 1;
    end else if (!p.is_request() && cfg.hub_unit(p.unitid())) begin
      route.local_port = 1;
    end else begin
      route.far_side = 1;
    end
    return route;
  endfunction

  // configuration request as performed; returns the response, or null
  function automatic packet config_access(packet request, config_model cfg);
    packet response;
    bit good;
    good = request.count() == 0;
    if (request.cmd() == CMD_RD) begin
      response = make_response(CMD_RDR, request.unitid(), request.srctag(), request.count(), 0, !good, 0);
      if (good)
        response.data.push_back(cfg.read(request.config_offset()));
      else
        repeat (int'(request.count()) + 1) response.data.push_back(ERROR_DATA);
      return response;
    end
    if (good && request.cmd() inside {CMD_WRN, CMD_WRP})
      cfg.write(request.config_offset(), request.data[0]);
    if (request.cmd() == CMD_WRN)
      return make_response(CMD_TDONE, request.unitid(), request.srctag(), 0, 0, !good, 0);
    return null;
  endfunction

  // end of chain: the non-posted request is answered with error and nxa
  function automatic packet end_of_chain_response(packet request);
    packet response;
    if (request.cmd() == CMD_RD) begin
      response = make_response(CMD_RDR, request.unitid(), request.srctag(), request.count(), 0, 1, 1);
      repeat (int'(request.count()) + 1) response.data.push_back(ERROR_DATA);
      return response;
    end
    if (request.cmd() == CMD_WRN)
      return make_response(CMD_TDONE, request.unitid(), request.srctag(), 0, 0, 1, 1);
    return null;
  endfunction

  // transmitter of the link layer: training patterns and the periodic crc
  class link_transmitter;
    typedef enum int {TX_DOWN, TX_SYNC, TX_ALIGN, TX_UP} state_e;
    state_e state;
    int state_dwords;
    logic [31:0] crc;
    logic [31:0] window_crc;
    int window_count;
    int window_index;
    bit crc_pending;

    function new();
      go_down();
    endfunction

    function void go_down();
      state = TX_DOWN;
      state_dwords = 0;
    endfunction

    function bit up();
      return state == TX_UP;
    endfunction

    // one training dword; held_down keeps the transmitter in DOWN
    function logic [35:0] training_word(bit held_down, bit partner_sync_seen);
      logic [35:0] word;
      case (state)
        TX_DOWN: begin
          word = WORD_DOWN;
          state_dwords++;
          if (state_dwords >= DOWN_DWORDS && !held_down) begin
            state = TX_SYNC;
            state_dwords = 0;
          end
        end
        TX_SYNC: begin
          word = WORD_SYNC;
          state_dwords++;
          if (state_dwords >= SYNC_DWORDS && partner_sync_seen)
            state = TX_ALIGN;
        end
        default: begin
          word = WORD_ALIGN;
          state = TX_UP;
          lonely_dwords = 0;
          crc = '1;
          window_count = 0;
          window_index = 0;
          crc_pending = 0;
        end
      endcase
      return word;
    endfunction

    // UP while the receiver is not: the link goes down after UP_TIMEOUT dwords
    int lonely_dwords;

    function bit timed_out(bit receiver_up);
      lonely_dwords = receiver_up ? 0 : lonely_dwords + 1;
      return lonely_dwords >= UP_TIMEOUT;
    endfunction

    function bit crc_due();
      return crc_pending && window_count == CRC_SLOT;
    endfunction

    function logic [35:0] crc_word(bit stomp, bit corrupt);
      logic [31:0] value;
      crc_pending = 0;
      value = stomp ? window_crc : ~window_crc;
      if (corrupt)
        value = value ^ 32'h0000_0100;
      return {4'b1111, value};
    endfunction

    function void count(logic [35:0] word);
      crc = crc_update(crc, word);
      window_count++;
      if (window_count == CRC_WINDOW) begin
        window_crc = crc;
        crc = '1;
        window_count = 0;
        window_index++;
        crc_pending = 1;
      end
    endfunction
  endclass

  // receiver of the link layer: alignment, crc check and framing
  typedef enum int {
    RX_NONE,
    RX_ALIGNED,
    RX_NOP,
    RX_COMMAND,
    RX_DATA,
    RX_PACKET,
    RX_CRC_GOOD,
    RX_CRC_STOMPED,
    RX_CRC_BAD,
    RX_LINK_FAIL,
    RX_PROTOCOL_ERROR
  } rx_event_e;

  class link_receiver;
    typedef enum int {RX_WAIT_SYNC, RX_WAIT_ALIGN, RX_ALIGNING, RX_UP} state_e;
    typedef enum int {FRAME_IDLE, FRAME_COMMAND, FRAME_DATA} frame_e;
    state_e state;
    int sync_bytes;
    bit sync_seen;
    logic [35:0] gather;
    int gathered;
    bit align_on_rising;

    logic [31:0] crc;
    logic [31:0] window_crc;
    int window_count;
    int window_index;
    int checked_window;
    bit crc_pending;

    frame_e frame;
    packet current;
    logic [31:0] current_nop;
    int data_left;
    string error_text;

    function new();
      go_down();
    endfunction

    function void go_down();
      state = RX_WAIT_SYNC;
      sync_bytes = 0;
      sync_seen = 0;
      gathered = 0;
    endfunction

    function bit up();
      return state == RX_UP;
    endfunction

    function bit in_packet();
      return frame != FRAME_IDLE;
    endfunction

    // one byte time; returns RX_ALIGNED, or 1 in dword_ready with the dword in word
    function rx_event_e take_byte(bit ctl, logic [7:0] cad, bit rising, output bit dword_ready, output logic [35:0] word);
      dword_ready = 0;
      word = '0;
      case (state)
        RX_WAIT_SYNC, RX_WAIT_ALIGN: begin
          if (ctl && cad == 8'h00) begin
            sync_bytes++;
            if (sync_bytes >= SYNC_BYTES_SEEN) begin
              sync_seen = 1;
              state = RX_WAIT_ALIGN;
            end
          end else if (state == RX_WAIT_ALIGN && !ctl && cad == 8'hFF) begin
            state = RX_ALIGNING;
            gathered = 1;
            align_on_rising = rising;
          end else begin
            sync_bytes = 0;
            if (state == RX_WAIT_ALIGN) begin
              sync_seen = 0;
              state = RX_WAIT_SYNC;
            end
          end
        end
        RX_ALIGNING: begin
          if (ctl || cad != 8'hFF) begin
            error_text = "align dword broken";
            go_down();
            return RX_PROTOCOL_ERROR;
          end
          gathered++;
          if (gathered == 4) begin
            state = RX_UP;
            gathered = 0;
            crc = '1;
            window_count = 0;
            window_index = 0;
            checked_window = -1;
            crc_pending = 0;
            frame = FRAME_IDLE;
            return RX_ALIGNED;
          end
        end
        default: begin
          gather[8 * gathered+:8] = cad;
          gather[32 + gathered] = ctl;
          gathered++;
          if (gathered == 4) begin
            gathered = 0;
            dword_ready = 1;
            word = gather;
          end
        end
      endcase
      return RX_NONE;
    endfunction

    function bit crc_position();
      return crc_pending && window_count == CRC_SLOT;
    endfunction

    // one dword in UP
    function rx_event_e take_dword(logic [35:0] word);
      logic [31:0] value;
      bit control;
      if (word == WORD_DOWN) begin
        error_text = "DOWN dword";
        return RX_LINK_FAIL;
      end
      if (word[35:32] != 4'b0000 && word[35:32] != 4'b1111) begin
        error_text = $sformatf("ctl bits %b differ", word[35:32]);
        return RX_PROTOCOL_ERROR;
      end
      control = word[32];
      value = word[31:0];

      // periodic crc at its fixed position
      if (crc_position()) begin
        crc_pending = 0;
        checked_window = window_index - 1;
        if (!control) begin
          error_text = "ctl 0 at the crc position";
          return RX_LINK_FAIL;
        end
        if (value == ~window_crc)
          return RX_CRC_GOOD;
        if (value == window_crc)
          return RX_CRC_STOMPED;
        return RX_CRC_BAD;
      end
      crc = crc_update(crc, word);
      window_count++;
      if (window_count == CRC_WINDOW) begin
        window_crc = crc;
        crc = '1;
        window_count = 0;
        window_index++;
        crc_pending = 1;
      end

      // framing
      if (frame == FRAME_DATA) begin
        if (!control) begin
          current.data.push_back(value);
          data_left--;
          if (data_left == 0) begin
            frame = FRAME_IDLE;
            return RX_PACKET;
          end
          return RX_DATA;
        end
        if (value[5:0] == CMD_NOP) begin
          current_nop = value;
          return RX_NOP;
        end
        error_text = $sformatf("control dword %h inside data", value);
        return RX_PROTOCOL_ERROR;
      end
      if (!control) begin
        error_text = $sformatf("ctl 0 where a control dword is due (%h)", value);
        return RX_LINK_FAIL;
      end
      if (frame == FRAME_COMMAND) begin
        current.d1 = value;
        return command_complete();
      end
      if (!known_command(value[5:0])) begin
        error_text = $sformatf("unknown command %b", value[5:0]);
        return RX_PROTOCOL_ERROR;
      end
      if (value[5:0] == CMD_NOP) begin
        current_nop = value;
        return RX_NOP;
      end
      current = new();
      current.d0 = value;
      current.d1 = 32'd0;
      if (request_command(value[5:0])) begin
        frame = FRAME_COMMAND;
        return RX_COMMAND;
      end
      return command_complete();
    endfunction

    function rx_event_e command_complete();
      if (current.has_data()) begin
        frame = FRAME_DATA;
        data_left = current.data_dwords();
        return RX_COMMAND;
      end
      frame = FRAME_IDLE;
      return RX_PACKET;
    endfunction
  endclass

  // credit fields of a NOP, pcmd first
  function automatic logic [31:0] make_nop(int cmd_credits[3], int data_credits[3]);
    logic [31:0] nop;
    nop = 32'd0;
    for (int c = 0; c < 3; c++) begin
      nop[6 + 4 * c+:2] = 2'(cmd_credits[c]);
      nop[8 + 4 * c+:2] = 2'(data_credits[c]);
    end
    return nop;
  endfunction

  function automatic int nop_cmd_credits(logic [31:0] nop, int chan);
    return int'(nop[6 + 4 * chan+:2]);
  endfunction

  function automatic int nop_data_credits(logic [31:0] nop, int chan);
    return int'(nop[8 + 4 * chan+:2]);
  endfunction

endpackage
