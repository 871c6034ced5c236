import argparse
import random
from collections import deque

SLOTS = 1024
WORDS = 16
BANKS = 4
ROWS = 256
COUNT_WORD = 3
WORD_MASK = 0xFFFFFFFF
DEPTH_MASK = 0x7FF

ADDR_CONTROL = 0x00
ADDR_CREDIT_LIMIT = 0x04
ADDR_STATUS = 0x08
ADDR_UPD_ACCEPTED = 0x10
ADDR_UPD_CONFLATED = 0x14
ADDR_REC_SENT = 0x18
ADDR_CREDIT_ERRORS = 0x1C
ADDR_INDEX_ERRORS = 0x20

COUNTERS = {
    ADDR_UPD_ACCEPTED: "upd_accepted",
    ADDR_UPD_CONFLATED: "upd_conflated",
    ADDR_REC_SENT: "rec_sent",
    ADDR_CREDIT_ERRORS: "credit_errors",
    ADDR_INDEX_ERRORS: "index_errors",
}


def expand_tag(tag):
    """Payload words of an update from its 32-bit tag, as the testbench makes them."""
    return [((tag ^ (w * 0x01000193)) * 0x9E3779B1) & WORD_MASK for w in range(WORDS)]


def pack(words):
    value = 0
    for w, word in enumerate(words):
        value |= (word & WORD_MASK) << (32 * w)
    return value


def unpack(value):
    return [(value >> (32 * w)) & WORD_MASK for w in range(WORDS)]


def bank_of(index):
    return (index >> 8) & 3


def merge(old, mask, data):
    """Masked merge of one update into a slot image (lists of 16 words)."""
    new = list(old)
    for w in range(WORDS):
        if w == COUNT_WORD:
            continue
        if (mask >> w) & 1:
            new[w] = data[w] & WORD_MASK
    count = (old[COUNT_WORD] + 1) & 0xFFFF
    flags = old[COUNT_WORD] & 0xFFFF0000
    if (mask >> COUNT_WORD) & 1:
        flags = data[COUNT_WORD] & 0xFFFF0000
    new[COUNT_WORD] = flags | count
    return new


class SlotStore:
    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.clear()

    def clear(self):
        self.image = [[0] * WORDS for _ in range(self.slots)]

    def merge(self, index, mask, data):
        self.image[index] = merge(self.image[index], mask, data)
        return self.image[index]

    def count(self, index):
        return self.image[index][COUNT_WORD] & 0xFFFF


class TernCfl:
    """Port and register behaviour, one transfer at a time.

    The emit reads a slot when it pops it. In the block the read may come a
    few cycles later, so a record may hold more merges than this model's
    record of the same push, never fewer.
    """

    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.store = SlotStore(slots)
        self.reset_clk()

    def reset_clk(self):
        self.store.clear()
        self.dirty = [False] * self.slots
        self.order = deque()
        self.upd_en = 1
        self.emit_en = 0
        self.limit = 0
        self.outstanding = 0
        self.reset_seen = 1
        self.credit_err = 0
        self.list_depth = 0
        self.counters = {name: 0 for name in COUNTERS.values()}

    def reset_reg(self):
        # the registers live in the clk domain and keep their values
        pass

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    def credit_available(self):
        return self.emit_en == 1 and self.limit - self.outstanding > 0

    def update(self, index, mask, data):
        """An accepted update. Returns the new image, or None if dropped."""
        self._count("upd_accepted")
        if index >= self.slots:
            self._count("index_errors")
            return None
        image = self.store.merge(index, mask, data)
        if self.dirty[index]:
            self._count("upd_conflated")
        else:
            self.dirty[index] = True
            self.order.append(index)
            self.list_depth += 1
        return list(image)

    def pop(self):
        """The next record (index, image), or None when nothing may leave."""
        if not self.order or not self.credit_available():
            return None
        index = self.order.popleft()
        self.dirty[index] = False
        self.outstanding += 1
        self.list_depth -= 1
        self._count("rec_sent")
        return index, list(self.store.image[index])

    def credit_return(self):
        """A credit return. Returns True if it was a credit error."""
        if self.outstanding == 0:
            self._count("credit_errors")
            self.credit_err = 1
            return True
        self.outstanding -= 1
        return False

    def list_empty(self):
        return not self.order

    def reg_read(self, addr):
        addr &= 0xFFFC
        if addr == ADDR_CONTROL:
            return self.upd_en | (self.emit_en << 1)
        if addr == ADDR_CREDIT_LIMIT:
            return self.limit
        if addr == ADDR_STATUS:
            # the sweep is not modelled, so INIT_DONE reads 1
            return (1 | (int(self.list_empty()) << 1) | (self.reset_seen << 2) | (self.credit_err << 3)
                    | (self.outstanding << 8) | ((self.list_depth & DEPTH_MASK) << 16))
        if addr in COUNTERS:
            return self.counters[COUNTERS[addr]]
        return 0

    def reg_write(self, addr, value):
        addr &= 0xFFFC
        value &= WORD_MASK
        if addr == ADDR_CONTROL:
            self.upd_en = value & 1
            self.emit_en = (value >> 1) & 1
        elif addr == ADDR_CREDIT_LIMIT:
            self.limit = value & 0xFF
        elif addr == ADDR_STATUS:
            if (value >> 2) & 1:
                self.reset_seen = 0
            if (value >> 3) & 1:
                self.credit_err = 0
        elif addr in COUNTERS:
            self.counters[COUNTERS[addr]] = value

    def edge(self, credit_return=False, write=None, read=None):
        """A credit return and one register access on one clk edge.

        write is (addr, value) and read an address. A read returns the
        registers as they stood before the edge. A counter write keeps its
        value over the edge's count, and a credit error wins over a clearing
        write of CREDIT_ERR.
        """
        value = None if read is None else self.reg_read(read)
        error = self.credit_return() if credit_return else False
        if write is not None:
            self.reg_write(*write)
        if error:
            self.credit_err = 1
        return value


class BankModel:
    """Cycle model of the update pipeline, the bank arbitration and the emit window.

    A read granted to IS at edge e writes its bank at edge e + 3. An emit
    read at edge e loads the window at e + 1, and the record leaves at e + 2
    at the earliest. Records leave in order, one an edge. For each record,
    latencies holds the acceptance edge of the update that dirtied the slot,
    the edges from there to the edge that raises rec_valid, and the path.
    list_depth is LIST_DEPTH as held after the last edge: one up for each
    write that pushes or takes the fast path, one down on the edge after a
    record leaves, at which rec_valid is high.
    """

    def __init__(self, window=4, limit=255, return_delay=8, starve=4, read_ahead=True):
        self.window_size = window
        self.read_ahead = read_ahead
        self.limit = limit
        self.return_delay = return_delay
        self.starve = starve
        self.skid = deque()
        self.stage_is = None
        self.writes = {}
        self.dirty = set()
        self.order = deque()
        self.window = deque()
        self.outstanding = 0
        self.returns = deque()
        self.accepted = 0
        self.records = 0
        self.ready = True
        self.edge = 0
        self.first_accept = {}
        self.latencies = []
        self.list_depth = 0
        self.rec_valid = False

    def step(self, offer):
        """One clk edge. offer is an index or None. Returns True if accepted."""
        edge = self.edge
        accepted = self.ready and offer is not None

        # judged before the edge
        list_before = len(self.order)
        free_before = len(self.window) < self.window_size
        waiting_before = any(entry["read"] is None for entry in self.window)
        credit_before = self.outstanding < self.limit

        # record leaves the window in order, and the one sent on the last edge is counted down
        self.list_depth -= int(self.rec_valid)
        self.rec_valid = False
        if self.window and self.window[0]["data"] is not None and self.window[0]["data"] < edge:
            entry = self.window.popleft()
            self.rec_valid = True
            self.records += 1
            self.returns.append(edge + self.return_delay)
            self.latencies.append((entry["accept"], edge - entry["accept"], entry["path"]))

        # credit returns
        while self.returns and self.returns[0] <= edge:
            self.returns.popleft()
            self.outstanding -= 1

        # pop, readable on its own edge
        # without read-ahead only the head is read, so a pop waits for every read
        if list_before and free_before and credit_before and (self.read_ahead or not waiting_before):
            index = self.order.popleft()
            self.window.append({"index": index, "read": None, "data": None, "wait": 0,
                                "accept": self.first_accept.pop(index), "path": "list"})
            self.outstanding += 1

        # bank arbitration: write, starved emit read, IS read, other emit read
        write = self.writes.pop(edge, None)
        busy = set() if write is None else {bank_of(write[0])}
        waiting = [entry for entry in self.window if entry["read"] is None]
        emit_read = None
        for entry in waiting:
            if entry["wait"] >= self.starve and bank_of(entry["index"]) not in busy:
                emit_read = entry
                break
        if emit_read is not None:
            busy.add(bank_of(emit_read["index"]))
        granted = self.stage_is is not None and bank_of(self.stage_is[0]) not in busy
        if granted:
            busy.add(bank_of(self.stage_is[0]))
            self.writes[edge + 3] = self.stage_is
        if emit_read is None:
            for entry in waiting:
                if bank_of(entry["index"]) not in busy:
                    emit_read = entry
                    break
        for entry in waiting:
            if entry is emit_read:
                entry["read"] = edge
                entry["data"] = edge + 1
                self.dirty.discard(entry["index"])
            else:
                entry["wait"] += 1

        # write: conflate, fast path or push
        # The fast path takes its data from WB one edge late when the window's
        # write port loads read data, or an earlier deferred entry, on this edge.
        if write is not None:
            write, accept = write
            port_busy = any(entry["data"] == edge for entry in self.window)
            if write in self.dirty:
                pass
            elif not list_before and not waiting_before and free_before and credit_before:
                self.window.append({"index": write, "read": edge, "data": edge + int(port_busy), "wait": 0,
                                    "accept": accept, "path": "deferred" if port_busy else "fast"})
                self.outstanding += 1
                self.list_depth += 1
            else:
                self.dirty.add(write)
                self.order.append(write)
                self.first_accept[write] = accept
                self.list_depth += 1

        # skid and IS
        if granted:
            self.stage_is = None
        if self.stage_is is None and self.skid and self.skid[0][1] < edge:
            self.stage_is = self.skid.popleft()
        if accepted:
            self.skid.append((offer, edge))
            self.accepted += 1
        # the port flops capture whenever upd_ready is high, and the capture
        # counts as an update before upd_valid is known
        self.ready = len(self.skid) - int(accepted) + int(self.ready) <= 1
        self.edge += 1
        return accepted


def estimate_rates(cycles=20000, warmup=2000, seed=1, window=4):
    rng = random.Random(seed)
    model = BankModel(window=window)
    offer = rng.randrange(SLOTS)
    start_updates = start_records = 0
    for cycle in range(cycles):
        if cycle == warmup:
            start_updates, start_records = model.accepted, model.records
        if model.step(offer):
            offer = rng.randrange(SLOTS)
    measured = cycles - warmup
    return ((model.accepted - start_updates) / measured,
            (model.records - start_records) / measured,
            len(model.order))


def estimate_backlog(seed=1, read_ahead=True, settle=64, edges=2048):
    """Update and record rates of the backlog run, and the fewest slots owed.

    Every slot starts in the list, in the run's order of banks 0, 1, 2, 3 in
    turn, under a saturated uniform stream, and each credit comes back on the
    edge after its record.
    """
    rng = random.Random(seed)
    model = BankModel(limit=255, return_delay=1, read_ahead=read_ahead)
    for i in range(SLOTS):
        index = (i % BANKS) * ROWS + i // BANKS
        model.dirty.add(index)
        model.order.append(index)
        model.first_accept[index] = 0
        model.list_depth += 1

    offer = rng.randrange(SLOTS)
    least_owed = SLOTS
    for edge in range(settle + edges):
        if edge == settle:
            start_updates, start_records = model.accepted, model.records
        if model.step(offer):
            offer = rng.randrange(SLOTS)
        if edge >= settle:
            least_owed = min(least_owed, len(model.order) + len(model.window))
    return ((model.accepted - start_updates) / edges,
            (model.records - start_records) / edges,
            least_owed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rates", action="store_true", help="estimate update and record rates")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--backlog", action="store_true", help="estimate the rates of the backlog run")
    parser.add_argument("--head-only", action="store_true", help="read only the head of the list")
    args = parser.parse_args()
    if args.rates:
        updates, records, backlog = estimate_rates(args.cycles, seed=args.seed, window=args.window)
        print(f"updates_per_cycle {updates:.3f}")
        print(f"records_per_cycle {records:.3f}")
        print(f"list_length {backlog}")
    if args.backlog:
        updates, records, owed = estimate_backlog(args.seed, read_ahead=not args.head_only)
        print(f"backlog_updates_per_cycle {updates:.3f}")
        print(f"backlog_records_per_cycle {records:.3f}")
        print(f"least_owed {owed}")


if __name__ == "__main__":
    main()
