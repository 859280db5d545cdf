import argparse
import sys
from collections import deque
from dataclasses import dataclass
from fractions import Fraction

# SIZES
DATA_BITS = 256
ROWS = 256
PORTS = 5
REPORT_DEPTH = 2
QUEUE_ENTRIES = 64
STAGING_ENTRIES = 256
BEAT_BYTES = 32
CLK_NS = Fraction(943, 1000)
PCLK_NS = Fraction(10)

# PORT NUMBERS
LOCAL, NORTH, EAST, SOUTH, WEST = range(PORTS)
PORT_NAMES = ("local", "north", "east", "south", "west")
OPPOSITE = {NORTH: SOUTH, SOUTH: NORTH, EAST: WEST, WEST: EAST}

# APB REGISTER OFFSETS
REG_DESC_LO = 0x000
REG_DESC_HI = 0x004
REG_PUSH = 0x008
REG_ADDR_BASE = 0x00C
REG_STATUS = 0x010
REG_COMPLETION = 0x014
REG_IRQ_ENABLE = 0x018
REG_IRQ_STATUS = 0x01C

# AXI4 READ RESPONSES
OKAY = 0
SLVERR = 2
DECERR = 3


# FLITS AND HEADS

@dataclass(eq=False)
class Flit:
    payload: int
    last: bool
    trace: list | None = None


@dataclass
class Head:
    dest_x: int
    dest_y: int
    mask_x: int
    mask_y: int
    mcast: int
    count: int
    bank: int
    offset: int
    complete: int
    src_x: int
    src_y: int
    tag: int

    def encode(self):
        return (self.dest_x | self.dest_y << 3 | self.mask_x << 6 | self.mask_y << 9
                | self.mcast << 12 | self.count << 13 | self.bank << 21 | self.offset << 22
                | self.complete << 30 | self.src_x << 31 | self.src_y << 34 | self.tag << 37)

    @classmethod
    def decode(cls, payload):
        def bits(low, width):
            return payload >> low & ((1 << width) - 1)
        return cls(bits(0, 3), bits(3, 3), bits(6, 3), bits(9, 3), bits(12, 1), bits(13, 8),
                   bits(21, 1), bits(22, 8), bits(30, 1), bits(31, 3), bits(34, 3), bits(37, 6))


def unicast_head(dest_x, dest_y, count, src_x=0, src_y=0, tag=0):
    return Head(dest_x, dest_y, 0, 0, 0, count, 0, 0, 0, src_x, src_y, tag)


def packet_flits(head, data):
    flits = [Flit(head.encode(), len(data) == 0)]
    for index, word in enumerate(data):
        flits.append(Flit(word, index == len(data) - 1))
    return flits


def make_report(src_x, src_y, tag, error):
    return src_x | src_y << 3 | tag << 6 | int(error) << 12


def report_fields(report):
    return report & 7, report >> 3 & 7, report >> 6 & 63, report >> 12 & 1


def memory_word(byte_address):
    word = 0
    for index in range(DATA_BITS // 32):
        value = ((byte_address // 4 + index) * 2654435761 + 0x5BD1E995) & 0xFFFFFFFF
        word |= value << (32 * index)
    return word


def destination_range(dest, mask):
    return dest & ~mask & 7, (dest | mask) & 7


def route_outputs(head, x, y, entered):
    xlo, xhi = destination_range(head.dest_x, head.mask_x)
    ylo, yhi = destination_range(head.dest_y, head.mask_y)
    in_columns = xlo <= x <= xhi
    outputs = []
    if in_columns and ylo <= y <= yhi:
        outputs.append(LOCAL)
    if in_columns and yhi > y and entered in (LOCAL, WEST, EAST, SOUTH):
        outputs.append(NORTH)
    if xhi > x and entered in (LOCAL, WEST):
        outputs.append(EAST)
    if in_columns and ylo < y and entered in (LOCAL, WEST, EAST, NORTH):
        outputs.append(SOUTH)
    if xlo < x and entered in (LOCAL, EAST):
        outputs.append(WEST)
    return tuple(outputs)


def report_output(report, x, y):
    src_x, src_y, _, _ = report_fields(report)
    if src_x > x:
        return EAST
    if src_x < x:
        return WEST
    if src_y > y:
        return NORTH
    if src_y < y:
        return SOUTH
    return LOCAL


# LINKS

class Link:
    def __init__(self, name):
        self.name = name
        self.item = None                # sender's output register
        self.ready = False              # receiver's ready register
        self.moving = False
        self.receiver = None
        self.port = None


class Part:
    def accepts(self, link):
        return link.ready

    def decide(self, edge):
        pass

    def commit(self, edge):
        pass

    def update_ready(self):
        pass


class Simulator:
    def __init__(self):
        self.edge = 0
        self.links = []
        self.parts = []

    def link(self, name):
        link = Link(name)
        self.links.append(link)
        return link

    def add(self, part):
        self.parts.append(part)
        return part

    # Every part decides from the state at the start of the cycle, and all of them change
    # state together at the edge, so the order of the parts does not matter.
    def step(self):
        edge = self.edge
        for link in self.links:
            link.moving = link.item is not None and link.receiver.accepts(link)
        for part in self.parts:
            part.decide(edge)
        for link in self.links:
            if link.moving:
                item = link.item
                link.item = None
                link.receiver.receive(link, item, edge)
        for part in self.parts:
            part.commit(edge)
        for part in self.parts:
            part.update_ready()
        self.edge += 1


def note(flit, edge, place):
    if flit.trace is not None:
        flit.trace.append((edge, place))


# ROUTER

@dataclass(eq=False)
class Entry:
    flit: Flit
    outputs: tuple | None = None
    mcast: bool = False
    first_request: int | None = None


class Router(Part):
    def __init__(self, name, x, y, flit_depth=2, revision="A0", reservation=True):
        self.name = name
        self.x = x
        self.y = y
        self.flit_depth = flit_depth
        self.revision = revision
        self.use_reservation = reservation
        self.inputs = [None] * PORTS
        self.outputs = [None] * PORTS
        self.buffers = [deque() for _ in range(PORTS)]
        self.expect_head = [True] * PORTS
        self.discard = [False] * PORTS
        self.lock = [None] * PORTS
        self.owned = [None] * PORTS
        self.reserved_by = None
        self.last_grant = PORTS - 1
        self.grants = []
        self.plan = None

    def attach_input(self, port, link):
        self.inputs[port] = link
        link.receiver = self
        link.port = port
        link.ready = True

    def attach_output(self, port, link):
        self.outputs[port] = link

    def receive(self, link, flit, edge):
        port = link.port
        note(flit, edge, f"{self.name} input buffer")
        if self.expect_head[port]:
            head = Head.decode(flit.payload)
            outputs = route_outputs(head, self.x, self.y, port)
            self.expect_head[port] = flit.last
            if not outputs:
                self.discard[port] = not flit.last
                return
            self.buffers[port].append(Entry(flit, outputs, bool(head.mcast)))
            return
        if flit.last:
            self.expect_head[port] = True
        if self.discard[port]:
            self.discard[port] = not flit.last
            return
        self.buffers[port].append(Entry(flit))

    def can_take(self, port):
        link = self.outputs[port]
        return link is not None and (link.item is None or link.moving)

    def decide(self, edge):
        free = [self.can_take(port) for port in range(PORTS)]

        # body flits under their locks
        moves = []
        for port in range(PORTS):
            held = self.owned[port]
            if held is not None and self.buffers[port]:
                if all(free[out] for out in held):
                    moves.append(port)

        # eligible heads
        reserved = ()
        if self.reserved_by is not None:
            reserved = self.buffers[self.reserved_by][0].outputs
        eligible = []
        waiting = []
        for port in range(PORTS):
            if self.owned[port] is not None or not self.buffers[port]:
                continue
            entry = self.buffers[port][0]
            if entry.first_request is None:
                entry.first_request = edge
            waiting.append(port)
            # In A1 a unicast head passes the reservation.
            passes = self.revision == "A1" and not entry.mcast
            blocked = any(self.lock[out] is not None
                          or (self.reserved_by not in (None, port) and out in reserved
                              and not passes)
                          for out in entry.outputs)
            if not blocked:
                eligible.append(port)
        if self.revision == "A1":
            unicast = [port for port in eligible if not self.buffers[port][0].mcast]
            if unicast:
                eligible = unicast

        # round-robin pick, confirmed by the link outputs' ready
        pick = None
        for step in range(1, PORTS + 1):
            port = (self.last_grant + step) % PORTS
            if port in eligible:
                pick = port
                break
        grant = None
        if pick is not None:
            if all(free[out] for out in self.buffers[pick][0].outputs):
                grant = pick

        # reservation
        reserve = self.reserved_by
        if reserve is not None and reserve == grant:
            reserve = None
        elif reserve is None and self.use_reservation:
            for port in waiting:
                if port != grant and self.buffers[port][0].mcast:
                    reserve = port
                    break
        self.plan = (moves, grant, reserve, pick)

    def commit(self, edge):
        moves, grant, reserve, pick = self.plan
        for port in moves:
            entry = self.buffers[port].popleft()
            held = self.owned[port]
            for out in held:
                self.outputs[out].item = entry.flit
                note(entry.flit, edge, f"{self.name} {PORT_NAMES[out]} output register")
            if entry.flit.last:
                for out in held:
                    self.lock[out] = None
                self.owned[port] = None
        if grant is not None:
            entry = self.buffers[grant].popleft()
            for out in entry.outputs:
                self.outputs[out].item = entry.flit
                note(entry.flit, edge, f"{self.name} {PORT_NAMES[out]} output register")
            if not entry.flit.last:
                for out in entry.outputs:
                    self.lock[out] = grant
                self.owned[grant] = entry.outputs
            self.grants.append((edge, grant, entry.mcast, entry.first_request))
        if pick is not None:
            self.last_grant = pick
        self.reserved_by = reserve

    def update_ready(self):
        for port, link in enumerate(self.inputs):
            if link is not None:
                link.ready = len(self.buffers[port]) < self.flit_depth


# DONE ROUTER

class DoneRouter(Part):
    def __init__(self, name, x, y):
        self.name = name
        self.x = x
        self.y = y
        self.inputs = [None] * PORTS
        self.outputs = [None] * PORTS
        self.buffers = [deque() for _ in range(PORTS)]
        self.last_grant = [PORTS - 1] * PORTS
        self.plan = None

    def attach_input(self, port, link):
        self.inputs[port] = link
        link.receiver = self
        link.port = port
        link.ready = True

    def attach_output(self, port, link):
        self.outputs[port] = link

    def receive(self, link, report, edge):
        self.buffers[link.port].append(report)

    def has_room(self):
        return len(self.buffers[LOCAL]) < REPORT_DEPTH

    def push_local(self, report):
        self.buffers[LOCAL].append(report)

    def decide(self, edge):
        requests = [[] for _ in range(PORTS)]
        for port in range(PORTS):
            if self.buffers[port]:
                requests[report_output(self.buffers[port][0], self.x, self.y)].append(port)
        grants = []
        for out in range(PORTS):
            link = self.outputs[out]
            if not requests[out] or link is None or not (link.item is None or link.moving):
                continue
            for step in range(1, PORTS + 1):
                port = (self.last_grant[out] + step) % PORTS
                if port in requests[out]:
                    grants.append((out, port))
                    break
        self.plan = grants

    def commit(self, edge):
        for out, port in self.plan:
            self.outputs[out].item = self.buffers[port].popleft()
            self.last_grant[out] = port

    def update_ready(self):
        for port, link in enumerate(self.inputs):
            if link is not None and port != LOCAL:
                link.ready = len(self.buffers[port]) < REPORT_DEPTH


# WEIGHT BUFFER AND PE ARRAY

class WeightBuffer(Part):
    def __init__(self, name, done_router):
        self.name = name
        self.done_router = done_router
        self.sram = [[0] * ROWS for _ in range(2)]
        self.ready = [False, False]
        self.expect_head = True
        self.packet = None
        self.written = 0
        self.flits_written = 0
        self.ready_edges = []

    def accepts(self, link):
        if not self.expect_head:
            return True
        head = Head.decode(link.item.payload)
        return not self.ready[head.bank] and self.done_router.has_room()

    def receive(self, link, flit, edge):
        if self.expect_head:
            self.packet = Head.decode(flit.payload)
            self.written = 0
            self.expect_head = flit.last
            if flit.last:
                self.finish(edge)
            return
        head = self.packet
        self.sram[head.bank][(head.offset + self.written) % ROWS] = flit.payload
        self.written += 1
        self.flits_written += 1
        note(flit, edge, f"{self.name} SRAM write")
        if flit.last:
            self.expect_head = True
            self.finish(edge)

    def finish(self, edge):
        head = self.packet
        error = self.written != head.count + 1
        report = make_report(head.src_x, head.src_y, head.tag, error)
        self.done_router.push_local(report)
        if head.complete:
            self.ready[head.bank] = True
            self.ready_edges.append((edge, head.bank))

    def read(self, bank, row):
        if not self.ready[bank]:
            return 0
        return self.sram[bank][row]

    def release(self, bank):
        self.ready[bank] = False


class PeArray(Part):
    """Reads every row of a bank once it is ready, and releases it with the last read."""

    def __init__(self, weight_buffer, hold=False):
        self.buffer = weight_buffer
        self.hold = hold
        self.served = 0
        self.bank = None
        self.row = 0
        self.loads = []
        self.plan = None

    def decide(self, edge):
        bank = self.bank
        ready_edges = self.buffer.ready_edges
        if bank is None and not self.hold and self.served < len(ready_edges):
            bank = ready_edges[self.served][1]
        self.plan = bank

    def commit(self, edge):
        bank = self.plan
        if bank is None:
            return
        if self.bank is None:
            self.bank = bank
            self.row = 0
            self.loads.append((bank, []))
        self.loads[-1][1].append(self.buffer.read(bank, self.row))
        self.row += 1
        if self.row == ROWS:
            self.buffer.release(bank)
            self.served += 1
            self.bank = None


# NEIGHBOR STAND-INS

class LinkSource(Part):
    def __init__(self, link):
        self.link = link
        self.queue = deque()
        self.maker = None

    def send(self, items):
        self.queue.extend(items)

    def commit(self, edge):
        if self.link.item is None:
            if not self.queue and self.maker is not None:
                self.queue.extend(self.maker())
            if self.queue:
                self.link.item = self.queue.popleft()


class LinkSink(Part):
    def __init__(self, link):
        self.link = link
        link.receiver = self
        link.ready = True
        self.received = []

    def receive(self, link, item, edge):
        self.received.append((edge, item))


# AXI4 MEMORY

class AxiMemory(Part):
    """Read slave whose data is a function of the address, with a fixed latency.

    Beats whose address lies in the error window answer with the error response.
    """

    def __init__(self, latency):
        self.latency = latency
        self.beats = deque()
        self.next_free = 0
        self.first_beat_edge = None
        self.beat = None
        self.error_window = None          # (first, last, response)

    def response(self, address):
        if self.error_window is None:
            return OKAY
        first, last, response = self.error_window
        return response if first <= address <= last else OKAY

    def address_handshake(self, edge, address, length):
        start = max(edge + self.latency, self.next_free)
        for index in range(length):
            beat_address = address + BEAT_BYTES * index
            self.beats.append((start + index, memory_word(beat_address), index == length - 1,
                               self.response(beat_address)))
        self.next_free = start + length

    def decide(self, edge):
        self.beat = None
        if self.beats and self.beats[0][0] <= edge:
            self.beat = self.beats.popleft()
            if self.first_beat_edge is None:
                self.first_beat_edge = edge


# QUAD TOP

@dataclass(eq=False)
class Descriptor:
    address: int
    count: int
    bank: int
    offset: int
    complete: int
    dest_x: int
    dest_y: int
    log2_width: int
    log2_height: int
    base: int = 0
    tag: int = 0
    staging_start: int | None = None
    reports: int = 0
    error: int = 0

    @classmethod
    def from_words(cls, low, high, base):
        return cls(low & 0xFFFFFFF, high & 0xFF, high >> 8 & 1, high >> 9 & 0xFF,
                   high >> 17 & 1, high >> 18 & 7, high >> 21 & 7, high >> 24 & 3,
                   high >> 26 & 3, base)

    def words(self):
        high = (self.count | self.bank << 8 | self.offset << 9 | self.complete << 17
                | self.dest_x << 18 | self.dest_y << 21 | self.log2_width << 24
                | self.log2_height << 26)
        return self.address, high

    def flit_address(self, index):
        return (self.base * 2**33 + self.address * BEAT_BYTES + BEAT_BYTES * index) % 2**40

    def tiles(self):
        return 2 ** (self.log2_width + self.log2_height)


class QuadTop(Part):
    def __init__(self, qx, qy, memory, inject_link, revision="A0"):
        self.qx = qx
        self.qy = qy
        self.revision = revision
        self.fetch_error = False
        self.fetch_error_changes = [(-1, False)]
        self.clear_edges = None           # first and last clk edge at which a clear acts
        self.memory = memory
        self.inject = inject_link
        self.queue = [None] * QUEUE_ENTRIES
        self.push_pointer = 0
        self.fetch_pointer = 0
        self.occupancy = 0
        self.retired = 0
        self.last_tag = 0
        self.last_error = 0
        self.pending_push = None
        self.active_base = 0
        self.fetching = None
        self.fetch_next = 0
        self.fetched = deque()
        self.address_register = None
        self.read_register = None
        self.staging = [None] * STAGING_ENTRIES
        self.staging_written = 0
        self.staging_allocated = 0
        self.staging_read = 0
        self.injecting = None
        self.inject_next = 0
        self.inject_order = deque()
        self.stage = None               # register-file read data or the head
        self.merged = []
        self.merge_dropped = 0
        self.retirements = []
        self.traced = {}
        self.plan = None

    # push from the APB side
    def reads_pending(self):
        return self.fetch_pointer != self.push_pointer or self.fetching is not None

    def push(self, descriptor):
        if self.occupancy == QUEUE_ENTRIES:
            return False
        if descriptor.base != self.active_base and self.reads_pending():
            return False
        descriptor.tag = self.push_pointer
        self.pending_push = descriptor
        return True

    # done merge
    def accepts(self, link):
        return True

    def receive(self, link, report, edge):
        src_x, src_y, tag, error = report_fields(report)
        descriptor = self.queue[tag]
        if (src_x, src_y) != (2 * self.qx, 2 * self.qy) or descriptor is None \
                or descriptor not in self.fetched:
            self.merge_dropped += 1
            return
        descriptor.reports += 1
        descriptor.error |= error
        self.merged.append((edge, tag))

    def staging_ready(self, descriptor, index):
        position = descriptor.staging_start + index
        return position < self.staging_written

    def next_burst(self):
        descriptor = self.fetching
        address = descriptor.flit_address(self.fetch_next)
        room = (4096 - address % 4096) // BEAT_BYTES
        return min(room, descriptor.count + 1 - self.fetch_next)

    def decide(self, edge):
        # descriptor read, delayed by a push in the same cycle
        take = (self.fetching is None and self.fetch_pointer != self.push_pointer
                and self.pending_push is None)

        # address channel
        handshake = self.address_register is not None
        burst = None
        if self.fetching is not None and (self.address_register is None or handshake):
            length = self.next_burst()
            if STAGING_ENTRIES - (self.staging_allocated - self.staging_read) >= length:
                burst = length

        # injector
        moving = self.inject.item is None or self.inject.moving
        to_inject = self.stage if moving else None
        load = None
        if self.stage is None or moving:
            load = self.next_stage_item()

        # retirement
        retire = bool(self.fetched) and self.fetched[0].reports == self.fetched[0].tiles()
        self.plan = (take, handshake, burst, to_inject, load, retire)

    def next_stage_item(self):
        if self.injecting is not None:
            descriptor = self.injecting
            if self.staging_ready(descriptor, self.inject_next):
                return ("data", descriptor, self.inject_next)
            return None
        # A head waits until its first data flit is in staging, so that a packet never
        # holds its paths while its fetch is still outstanding.
        if self.inject_order:
            descriptor = self.inject_order[0]
            if descriptor.staging_start is not None and self.staging_ready(descriptor, 0):
                return ("head", descriptor, None)
        return None

    def make_head(self, descriptor):
        mask_x = 2 ** descriptor.log2_width - 1
        mask_y = 2 ** descriptor.log2_height - 1
        head = Head(descriptor.dest_x & ~mask_x, descriptor.dest_y & ~mask_y, mask_x, mask_y,
                    int(mask_x != 0 or mask_y != 0), descriptor.count, descriptor.bank,
                    descriptor.offset, descriptor.complete, 2 * self.qx, 2 * self.qy,
                    descriptor.tag)
        return Flit(head.encode(), False)

    def commit(self, edge):
        take, handshake, burst, to_inject, load, retire = self.plan

        # staging write from the read data register
        if self.read_register is not None:
            self.staging[self.staging_written % STAGING_ENTRIES] = self.read_register
            self.staging_written += 1
        beat = self.memory.beat
        self.read_register = beat[1] if beat is not None else None

        # A1 error flag: an error beat wins over a clear at the same edge
        if self.revision == "A1":
            clearing = (self.clear_edges is not None
                        and self.clear_edges[0] <= edge <= self.clear_edges[1])
            flag = self.fetch_error
            if beat is not None and beat[3] & 2:
                flag = True
            elif clearing:
                flag = False
            if flag != self.fetch_error:
                self.fetch_error = flag
                self.fetch_error_changes.append((edge, flag))

        # descriptor queue
        if self.pending_push is not None:
            descriptor = self.pending_push
            self.queue[self.push_pointer] = descriptor
            self.active_base = descriptor.base
            self.push_pointer = (self.push_pointer + 1) % QUEUE_ENTRIES
            self.occupancy += 1
            self.pending_push = None
        if take:
            self.fetching = self.queue[self.fetch_pointer]
            self.fetch_pointer = (self.fetch_pointer + 1) % QUEUE_ENTRIES
            self.fetch_next = 0
            self.fetched.append(self.fetching)
            self.inject_order.append(self.fetching)

        # address channel
        if handshake:
            address, length = self.address_register
            self.memory.address_handshake(edge, address, length)
            self.address_register = None
        if burst is not None:
            descriptor = self.fetching
            if self.fetch_next == 0:
                descriptor.staging_start = self.staging_allocated
            self.address_register = (descriptor.flit_address(self.fetch_next), burst)
            self.staging_allocated += burst
            self.fetch_next += burst
            if self.fetch_next == descriptor.count + 1:
                self.fetching = None

        # injection register and staging read
        if to_inject is not None:
            self.inject.item = to_inject
            note(to_inject, edge, "injection register")
        if to_inject is not None or load is not None:
            self.stage = None
        if load is not None:
            kind, descriptor, index = load
            if kind == "head":
                self.stage = self.make_head(descriptor)
                self.injecting = descriptor
                self.inject_next = 0
                self.inject_order.popleft()
            else:
                word = self.staging[(descriptor.staging_start + index) % STAGING_ENTRIES]
                last = index == descriptor.count
                self.stage = Flit(word, last, self.traced.get((descriptor.tag, index)))
                note(self.stage, edge, "staging read")
                self.staging_read += 1
                self.inject_next += 1
                if last:
                    self.injecting = None

        # retirement
        if retire:
            descriptor = self.fetched.popleft()
            self.queue[descriptor.tag] = None
            self.occupancy -= 1
            self.retired = (self.retired + 1) % 2**16
            self.last_tag = descriptor.tag
            self.last_error = descriptor.error
            self.retirements.append((edge, descriptor.tag))


# QUAD

TILE_NAMES = ("u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne")


@dataclass
class Tile:
    name: str
    x: int
    y: int
    router: Router
    done_router: DoneRouter
    buffer: WeightBuffer
    pe: PeArray


@dataclass
class QuadConfig:
    qx: int = 1
    qy: int = 1
    flit_depth: int = 2
    revision: str = "A0"
    reservation: bool = True
    axi_latency: int = 40
    hold_pe: tuple = ()


class Quad:
    def __init__(self, config=None):
        self.config = config or QuadConfig()
        config = self.config
        self.sim = Simulator()
        sim = self.sim
        self.apb_ns = Fraction(0)
        self.apb = {"desc_lo": 0, "desc_hi": 0, "addr_base": 0, "irq_enable": 0,
                    "irq_status": 0}
        self.seen_retired = 0

        # tiles
        self.tiles = {}
        for index, name in enumerate(TILE_NAMES):
            x = 2 * config.qx + index % 2
            y = 2 * config.qy + index // 2
            short = name[len("u_tile_"):]
            router = Router(name, x, y, config.flit_depth, config.revision, config.reservation)
            done_router = DoneRouter(name, x, y)
            buffer = WeightBuffer(name, done_router)
            pe = PeArray(buffer, hold=short in config.hold_pe)
            self.tiles[short] = Tile(name, x, y, router, done_router, buffer, pe)
            local = sim.link(f"{name} local")
            router.attach_output(LOCAL, local)
            local.receiver = buffer
            for part in (router, done_router, buffer, pe):
                sim.add(part)

        # links inside the quad
        pairs = [("sw", EAST, "se"), ("nw", EAST, "ne"), ("sw", NORTH, "nw"), ("se", NORTH, "ne")]
        for first, direction, second in pairs:
            self.connect(first, direction, second)
            self.connect(second, OPPOSITE[direction], first)

        # neighbor quads on the outer links
        self.sources = {}
        self.sinks = {}
        outer = {"sw": (WEST, SOUTH), "se": (EAST, SOUTH), "nw": (WEST, NORTH),
                 "ne": (EAST, NORTH)}
        for short, directions in outer.items():
            tile = self.tiles[short]
            for direction in directions:
                for network, router in (("flit", tile.router), ("done", tile.done_router)):
                    name = f"{tile.name} {PORT_NAMES[direction]} {network}"
                    into = sim.link(name + " in")
                    router.attach_input(direction, into)
                    self.sources[(short, direction, network)] = sim.add(LinkSource(into))
                    out = sim.link(name + " out")
                    router.attach_output(direction, out)
                    self.sinks[(short, direction, network)] = sim.add(LinkSink(out))

        # top, injection and done output
        self.memory = sim.add(AxiMemory(config.axi_latency))
        inject = sim.link("inject")
        self.tiles["sw"].router.attach_input(LOCAL, inject)
        self.top = sim.add(QuadTop(config.qx, config.qy, self.memory, inject, config.revision))
        for short, tile in self.tiles.items():
            done_out = sim.link(f"{tile.name} done out")
            tile.done_router.attach_output(LOCAL, done_out)
            if short == "sw":
                done_out.receiver = self.top
            else:
                sim.add(LinkSink(done_out))

    def connect(self, first, direction, second):
        link = self.sim.link(f"{first} {PORT_NAMES[direction]}")
        self.tiles[first].router.attach_output(direction, link)
        self.tiles[second].router.attach_input(OPPOSITE[direction], link)
        done = self.sim.link(f"{first} {PORT_NAMES[direction]} done")
        self.tiles[first].done_router.attach_output(direction, done)
        self.tiles[second].done_router.attach_input(OPPOSITE[direction], done)

    def step(self, cycles=1):
        for _ in range(cycles):
            self.sim.step()
            if self.top.retired != self.seen_retired:
                self.seen_retired = self.top.retired
                self.apb["irq_status"] = 1

    def run_until(self, condition, limit):
        for _ in range(limit):
            if condition():
                return True
            self.step()
        return condition()

    # APB, at the transaction level
    def advance_apb(self, pclk_cycles):
        self.apb_ns += pclk_cycles * PCLK_NS
        while self.sim.edge * CLK_NS < self.apb_ns:
            self.step()

    # A transfer starts no earlier than the last clk edge that the model has run.
    def start_transfer(self):
        self.apb_ns = max(self.apb_ns, (self.sim.edge - 1) * CLK_NS)

    def apb_write(self, offset, value):
        self.start_transfer()
        self.advance_apb(1)
        error = False
        if offset == REG_DESC_LO:
            self.apb["desc_lo"] = value & 0xFFFFFFF
        elif offset == REG_DESC_HI:
            self.apb["desc_hi"] = value & 0xFFFFFFF
        elif offset == REG_ADDR_BASE:
            self.apb["addr_base"] = value & 0x7F
        elif offset == REG_IRQ_ENABLE:
            self.apb["irq_enable"] = value & 1
        elif offset == REG_IRQ_STATUS:
            self.apb["irq_status"] &= ~value & 1
        elif offset == REG_PUSH:
            error = not self.push_handshake()
        elif offset not in (REG_STATUS, REG_COMPLETION):
            error = True
        self.advance_apb(1)
        if offset == REG_STATUS and value >> 16 & 1 and self.config.revision == "A1":
            self.start_error_clear()
        return error

    # The clear pulse lasts one pclk cycle from the write's last edge. Through its
    # synchronizer it acts on the flag from the third clk edge after that pclk edge through
    # the second clk edge after the next one.
    def first_edge_after(self, ns):
        return int(ns // CLK_NS) + 1

    def start_error_clear(self):
        self.top.clear_edges = (self.first_edge_after(self.apb_ns) + 2,
                                self.first_edge_after(self.apb_ns + PCLK_NS) + 1)

    # STATUS[16] is sampled at the edge that ends the setup phase, from a two-flop copy that
    # took the flag two pclk edges earlier.
    def error_flag_copy(self, sample_ns):
        taken_ns = sample_ns - 2 * PCLK_NS
        flag = False
        for edge, value in self.top.fetch_error_changes:
            if edge * CLK_NS < taken_ns:
                flag = value
        return flag

    def push_handshake(self):
        # Request crosses into clk, is stored at the next edge, and the acknowledge crosses back.
        descriptor = Descriptor.from_words(self.apb["desc_lo"], self.apb["desc_hi"],
                                           self.apb["addr_base"])
        self.step(2)
        if descriptor.offset + descriptor.count + 1 > ROWS:
            accepted = False
        else:
            accepted = self.top.push(descriptor)
        self.step(1)
        self.apb_ns = max(self.apb_ns, self.sim.edge * CLK_NS)
        self.advance_apb(2)
        return accepted

    def apb_read(self, offset):
        self.start_transfer()
        self.advance_apb(2)
        top = self.top
        if offset == REG_DESC_LO:
            return self.apb["desc_lo"], False
        if offset == REG_DESC_HI:
            return self.apb["desc_hi"], False
        if offset == REG_PUSH:
            return 0, False
        if offset == REG_ADDR_BASE:
            return self.apb["addr_base"], False
        if offset == REG_STATUS:
            occupancy = top.occupancy
            value = occupancy | int(occupancy == QUEUE_ENTRIES) << 7 | int(occupancy == 0) << 8
            value |= int(self.error_flag_copy(self.apb_ns - PCLK_NS)) << 16
            return value, False
        if offset == REG_COMPLETION:
            return top.retired | top.last_tag << 16 | top.last_error << 22, False
        if offset == REG_IRQ_ENABLE:
            return self.apb["irq_enable"], False
        if offset == REG_IRQ_STATUS:
            return self.apb["irq_status"], False
        return 0, True

    @property
    def irq(self):
        return self.apb["irq_enable"] & self.apb["irq_status"]

    def push(self, descriptor):
        low, high = descriptor.words()
        self.apb_write(REG_DESC_LO, low)
        self.apb_write(REG_DESC_HI, high)
        return not self.apb_write(REG_PUSH, 1)

    def trace(self, tag, index):
        events = []
        self.top.traced[(tag, index)] = events
        return events

    def idle(self):
        return self.top.occupancy == 0 and self.top.pending_push is None


# MEASUREMENTS

LATENCY_PATH = ("staging read", "injection register", "u_tile_sw input buffer",
                "u_tile_sw east output register", "u_tile_se input buffer",
                "u_tile_se north output register", "u_tile_ne input buffer",
                "u_tile_ne local output register", "u_tile_ne SRAM write")

def quad_descriptor(config, index, count=255, bank=None):
    return Descriptor(address=index * (count + 1), count=count,
                      bank=index % 2 if bank is None else bank, offset=0, complete=1,
                      dest_x=2 * config.qx, dest_y=2 * config.qy, log2_width=1, log2_height=1)


def push_all(quad, descriptors, limit=100000):
    for descriptor in descriptors:
        while not quad.push(descriptor):
            if not quad.run_until(lambda: quad.top.occupancy < QUEUE_ENTRIES, limit):
                raise RuntimeError("descriptor queue never drains")


def measure_latency(config=None):
    """Stages of data flit 0 of one quad multicast, as edges after its staging read."""
    config = config or QuadConfig()
    quad = Quad(config)
    events = quad.trace(0, 0)
    quad.push(quad_descriptor(config, 0, count=7))
    quad.run_until(quad.idle, 2000)
    start = events[0][0]
    return [(edge - start, place) for edge, place in events]


@dataclass
class TileLoad:
    name: str
    flits: int
    figure: float
    intervals: list
    data_ok: bool


def run_workload(config=None, descriptors=64, count=255):
    """Sustained multicast of equal descriptors to the quad's four tiles."""
    config = config or QuadConfig()
    quad = Quad(config)
    pushed = [quad_descriptor(config, index, count) for index in range(descriptors)]
    push_all(quad, pushed)
    quad.run_until(quad.idle, descriptors * (count + 2) * 4 + 2000)
    quad.run_until(lambda: all(tile.pe.served == len(tile.buffer.ready_edges)
                               for tile in quad.tiles.values()), 2 * ROWS)
    first_beat = quad.memory.first_beat_edge
    results = []
    for tile in quad.tiles.values():
        ready = [edge for edge, _ in tile.buffer.ready_edges]
        figure = tile.buffer.flits_written / (ready[-1] - first_beat) if ready else 0.0
        expected = [[memory_word(descriptor.flit_address(row)) for row in range(ROWS)]
                    for descriptor in pushed]
        loads = [rows for _, rows in tile.pe.loads]
        results.append(TileLoad(tile.name, tile.buffer.flits_written, figure,
                                [later - earlier for earlier, later in zip(ready, ready[1:])],
                                loads == expected))
    return quad, results


def unicast_maker(x, y, flits):
    def make():
        data = [memory_word(BEAT_BYTES * index) for index in range(flits - 1)]
        return packet_flits(unicast_head(x, y, flits - 2), data)
    return make


def multicast_waits(quad, multicasts, count, limit):
    """Push quad multicasts and return each head's wait at the root router, None if never granted."""
    config = quad.config
    push_all(quad, [quad_descriptor(config, index, count) for index in range(multicasts)])
    router = quad.tiles["sw"].router
    quad.run_until(lambda: sum(1 for grant in router.grants if grant[1] == LOCAL) >= multicasts,
                   limit)
    waits = [edge - first for edge, port, _, first in router.grants if port == LOCAL]
    return waits + [None] * (multicasts - len(waits))


def run_crossing(config=None, packet_flits=16, multicasts=4, count=63, warmup=100, limit=20000):
    """Quad multicasts from the root while unicast streams cross it west to east and south to north."""
    config = config or QuadConfig()
    quad = Quad(config)
    root = quad.tiles["sw"]
    quad.sources[("sw", WEST, "flit")].maker = unicast_maker(root.x + 2, root.y, packet_flits)
    quad.sources[("sw", SOUTH, "flit")].maker = unicast_maker(root.x, root.y + 2, packet_flits)
    quad.step(warmup)
    return quad, multicast_waits(quad, multicasts, count, limit)


def run_side_streams(config=None, packet_flits=2, multicasts=4, count=63, warmup=100,
                     limit=20000):
    """Quad multicasts from the root while unicast streams leave it on the west and south."""
    config = config or QuadConfig()
    quad = Quad(config)
    root = quad.tiles["sw"]
    quad.sources[("se", EAST, "flit")].maker = unicast_maker(root.x - 1, root.y, packet_flits)
    quad.sources[("nw", NORTH, "flit")].maker = unicast_maker(root.x, root.y - 1, packet_flits)
    quad.step(warmup)
    return quad, multicast_waits(quad, multicasts, count, limit)


# COMMAND LINE

def format_wait(waits, limit):
    granted = [wait for wait in waits if wait is not None]
    if len(granted) < len(waits):
        return f"{len(granted)} of {len(waits)} granted in {limit} cycles"
    longest = max(granted)
    return f"at most {longest} cycle" + ("" if longest == 1 else "s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sequim-WML reference model figures")
    parser.add_argument("--descriptors", type=int, default=64)
    parser.add_argument("--axi-latency", type=int, default=40)
    parser.add_argument("--packet-flits", type=int, default=16)
    arguments = parser.parse_args(argv)
    config = QuadConfig(axi_latency=arguments.axi_latency)

    # latency
    path = dict((place, edge) for edge, place in measure_latency(config))
    print("latency, staging read to u_tile_ne SRAM write: "
          f"{path['u_tile_ne SRAM write']} cycles (limit 11)")
    for place in LATENCY_PATH:
        print(f"  {path[place]:2d}  {place}")

    # throughput at both depths
    for depth in (2, 1):
        depth_config = QuadConfig(axi_latency=arguments.axi_latency, flit_depth=depth)
        _, tiles = run_workload(depth_config, arguments.descriptors)
        steady = max(max(tile.intervals) for tile in tiles)
        figure = min(tile.figure for tile in tiles)
        data = "data correct" if all(tile.data_ok for tile in tiles) else "DATA WRONG"
        print(f"workload, FLIT_DEPTH {depth}, {arguments.descriptors} descriptors of 256 flits "
              f"to 4 tiles, AXI4 latency {arguments.axi_latency}:")
        print(f"  steady state  256/{steady} = {256 / steady:.4f} data flits per cycle per tile")
        print(f"  tile_flits_per_cycle  {figure:.4f}  ({data})")

    # multicast wait with crossing unicast streams
    flits = arguments.packet_flits
    print(f"crossing unicast streams of {flits}-flit packets, multicast wait at u_tile_sw:")
    for label, crossing_config in (
            ("A0 with reservation", QuadConfig(axi_latency=arguments.axi_latency)),
            ("A0 without reservation",
             QuadConfig(axi_latency=arguments.axi_latency, reservation=False)),
            ("A1 with reservation", QuadConfig(axi_latency=arguments.axi_latency, revision="A1"))):
        _, waits = run_crossing(crossing_config, packet_flits=flits, limit=5000)
        print(f"  {label:24s}{format_wait(waits, 5000)}")

    # A1 with unicast heads on other outputs
    print("unicast streams of 2-flit packets leaving u_tile_sw west and south, multicast wait:")
    for revision in ("A0", "A1"):
        _, waits = run_side_streams(QuadConfig(axi_latency=arguments.axi_latency,
                                               revision=revision), limit=5000)
        print(f"  {revision:24s}{format_wait(waits, 5000)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
