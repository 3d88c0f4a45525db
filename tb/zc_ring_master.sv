// Register ring master: requests waiting to go out, requests on the ring, and their answers
package zc_ring_master;
  import zc_pkg::*;

  typedef struct {
    ring_packet_t    request;
    longint unsigned sent;
    int unsigned     ticket;
    bit              optional;
  } flight_t;

  class ring_master;
    flight_t         to_send[$];
    flight_t         in_flight[$];
    logic [31:0]     answer[int unsigned];
    bit              lost[int unsigned];
    int unsigned     next_ticket;
    int unsigned     round_trip;
    longint unsigned packets;
    longint unsigned packets_lost;

    function new();
      next_ticket = 0;
      round_trip = 0;
      packets = 0;
      packets_lost = 0;
    endfunction

    // An optional packet may be lost (one sent within eight cycles of a ring reset).
    function int unsigned post(logic [3:0] node, bit write, logic [RING_ADDR_W-1:0] addr,
                               logic [31:0] data, bit optional = 1'b0);
      flight_t flight;
      flight.request.node = node;
      flight.request.response = 1'b0;
      flight.request.write = write;
      flight.request.addr = addr;
      flight.request.reserved = '0;
      flight.request.data = write ? data : '0;
      flight.ticket = next_ticket;
      flight.optional = optional;
      flight.sent = 0;
      to_send.push_back(flight);
      next_ticket++;
      return flight.ticket;
    endfunction

    function bit answered(int unsigned ticket);
      return answer.exists(ticket) || lost.exists(ticket);
    endfunction

    function logic [31:0] take(int unsigned ticket);
      logic [31:0] data;
      data = answer.exists(ticket) ? answer[ticket] : 'x;
      answer.delete(ticket);
      return data;
    endfunction

    function bit was_lost(int unsigned ticket);
      bit result;
      result = lost.exists(ticket);
      lost.delete(ticket);
      return result;
    endfunction

    function bit idle();
      return to_send.size() == 0 && in_flight.size() == 0;
    endfunction

    // packets on the ring when ring_rst_n falls are lost
    function void abandon();
      foreach (in_flight[i]) begin
        lost[in_flight[i].ticket] = 1'b1;
        packets_lost++;
      end
      in_flight.delete();
      to_send.delete();
    endfunction

    function void mark_lost();
      lost[in_flight[0].ticket] = 1'b1;
      packets_lost++;
      void'(in_flight.pop_front());
    endfunction

    // A request for node 9 to 15 passes every node and leaves with node reduced by 8.
    function bit answers(flight_t flight, ring_packet_t packet);
      if (flight.request.node > RING_NODE_ROOT) begin
        return !packet.response && packet.node == flight.request.node - 4'd8 && packet.write == flight.request.write
               && packet.addr == flight.request.addr && packet.data == flight.request.data;
      end
      return packet.response && packet.node == 4'd0 && packet.write == flight.request.write
             && packet.addr == flight.request.addr && packet.reserved == '0
             && (!packet.write || packet.data == flight.request.data);
    endfunction

    // Match a packet from ring_out against the oldest request; returns an error or "".
    function string receive(ring_packet_t packet, longint unsigned ring_cycle);
      flight_t head;
      // every packet takes the same number of cycles, so an optional request whose answer
      // is not due now was lost
      while (in_flight.size() > 0 && in_flight[0].optional
             && (!answers(in_flight[0], packet) || (round_trip != 0 && ring_cycle - in_flight[0].sent != round_trip))) begin
        mark_lost();
      end
      if (in_flight.size() == 0) begin
        return $sformatf("ring_out carried %012h with no request outstanding", packet);
      end
      head = in_flight.pop_front();
      answer[head.ticket] = packet.data;
      if (!answers(head, packet)) begin
        return $sformatf("ring_out carried %012h, which does not answer request %012h", packet, head.request);
      end

      // every packet takes the same number of ring cycles, 32 at most
      if (round_trip == 0) begin
        round_trip = int'(ring_cycle - head.sent);
        if (round_trip > 32) begin
          return $sformatf("ring packets take %0d ring cycles", round_trip);
        end
      end
      else if (ring_cycle - head.sent != round_trip) begin
        return $sformatf("ring request %012h took %0d ring cycles, earlier ones %0d",
                         head.request, ring_cycle - head.sent, round_trip);
      end
      return "";
    endfunction

    // the next request to send, stamped with its cycle
    function ring_packet_t send(longint unsigned ring_cycle);
      flight_t flight;
      flight = to_send.pop_front();
      flight.sent = ring_cycle;
      in_flight.push_back(flight);
      packets++;
      return flight.request;
    endfunction
  endclass

  ring_master master;

endpackage
