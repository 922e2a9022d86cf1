"""Torrent-SCHED reference model."""

TIME_BITS = 20
FRACTION_BITS = 18
TIME_MASK = (1 << TIME_BITS) - 1
STATE_MASK = (1 << (TIME_BITS + FRACTION_BITS)) - 1
WINDOW = 1 << 18
LATE_MARGIN = 1 << 17
INCREMENT_LIMIT = (1 << 18) - 1
BANKS = 4
DSORT_ENTRIES = 24


def earlier(a, b, bits=TIME_BITS):
    """Return True when a is earlier than b in the modulo compare."""
    return bool((((a - b) & ((1 << bits) - 1)) >> (bits - 1)) & 1)


def not_later(a, b):
    """Return True when a is not later than b (equal counts)."""
    return not earlier(b, a)


def inverse_rate(bits_per_second):
    """Return the 10.18 inverse rate in ticks per byte, rounded to nearest."""
    ticks_per_byte = 8.0 / bits_per_second / 4e-9
    return int(round(ticks_per_byte * (1 << FRACTION_BITS)))


class Packet:
    """One enqueued packet and its computed times."""

    def __init__(self, ident, flow, length, arrival):
        self.ident = ident
        self.flow = flow
        self.length = length
        self.arrival = arrival & TIME_MASK
        self.eligible = 0
        self.key = 0
        self.deadline = 0
        self.saturated = False
        self.window = False
        self.dropped = False

    @property
    def port(self):
        return self.flow >> 9


class Scheduler:
    """Eligibility arithmetic, flow validity and counters of all four ports."""

    def __init__(self, revision="base"):
        if revision not in ("base", "eco"):
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.table = [0] * 2048
        self.bounds = [0] * 16
        self.next_eligible = [0] * 2048
        self.valid_count = [0] * 2048
        self.now = 0
        self.saturations = [0] * 4
        self.errors = [0] * 4

    def reset_core(self):
        # Keep the flow table; clear bounds, validity and counters
        self.bounds = [0] * 16
        self.valid_count = [0] * 2048
        self.saturations = [0] * 4
        self.errors = [0] * 4

    def write_table(self, flow, data, strobe=0xF):
        # Merge bytes selected by the strobes
        merged = self.table[flow]
        for byte in range(4):
            if strobe >> byte & 1:
                field = 0xFF << (8 * byte)
                merged = (merged & ~field) | (data & field)
        self.table[flow] = merged

    def advance(self, absolute_now):
        """Move now forward (absolute ticks); age every flow per quarter crossed."""
        quarters = (absolute_now >> 18) - (self.now >> 18)
        for _ in range(quarters):
            self.valid_count = [max(count - 1, 0) for count in self.valid_count]
        self.now = absolute_now

    def compute(self, packet):
        """Compute E, E_key, D and the new NE, then write the flow state back."""
        entry = self.table[packet.flow]
        rate = entry & ((1 << 28) - 1)
        delay_class = entry >> 28

        # Take a valid NE that is later than the arrival, clamped to the window
        arrival_fixed = packet.arrival << FRACTION_BITS
        stored = self.next_eligible[packet.flow]
        valid = self.valid_count[packet.flow] != 0
        eligible = arrival_fixed
        if valid and earlier(arrival_fixed, stored, 38):
            eligible = stored
            distance = ((stored >> FRACTION_BITS) - packet.arrival) & TIME_MASK
            if distance >= WINDOW:
                eligible = ((packet.arrival + WINDOW - 1) & TIME_MASK) << FRACTION_BITS
                packet.window = True

        # Otherwise start a quarter of the bound early in the ECO revision, unless NE is later
        # NE lies less than 2^19 before the arrival here, so the compare with the start is exact.
        elif self.revision == "eco":
            start = (packet.arrival - (self.bounds[delay_class] >> 2)) & TIME_MASK
            eligible = start << FRACTION_BITS
            if valid and earlier(eligible, stored, 38):
                eligible = stored

        # Saturate the increment
        increment = packet.length * rate
        if increment >> FRACTION_BITS >= 1 << 18:
            increment = INCREMENT_LIMIT << FRACTION_BITS
            packet.saturated = True

        # Round E up for the sorter keys
        key = (eligible >> FRACTION_BITS) & TIME_MASK
        if eligible & ((1 << FRACTION_BITS) - 1):
            key = (key + 1) & TIME_MASK
        packet.eligible = eligible
        packet.key = key
        packet.deadline = (key + self.bounds[delay_class]) & TIME_MASK

        # Write back NE and its validity count
        new_state = (eligible + increment) & STATE_MASK
        self.next_eligible[packet.flow] = new_state
        now_quarter = (self.now >> 18) & 3
        state_quarter = (new_state >> (FRACTION_BITS + 18)) & 3
        self.valid_count[packet.flow] = ((state_quarter - now_quarter + 1) & 3) + 1

        # Count events per port
        port = packet.port
        if packet.saturated:
            self.saturations[port] = min(self.saturations[port] + 1, 0xFFFF)
            self.errors[port] |= 2
        if packet.window:
            self.errors[port] |= 4
        return packet


class EligibilitySorter:
    """Four banks keyed by E_key: eligible entries first, then by key."""

    def __init__(self, entries_per_bank):
        self.depth = entries_per_bank
        self.banks = [[] for _ in range(BANKS)]

    def count(self):
        return sum(len(bank) for bank in self.banks)

    def insert(self, packet, now):
        """Insert a packet; return False when every slot is taken."""
        if self.count() >= BANKS * self.depth:
            return False
        room = [index for index in range(BANKS) if len(self.banks[index]) < self.depth]
        bank = self.banks[min(room, key=lambda index: (len(self.banks[index]), index))]
        entry = {"packet": packet, "eligible": not_later(packet.key, now), "late": False, "late_since": None}
        if entry["eligible"]:
            position = sum(1 for other in bank if other["eligible"])
        else:
            position = len(bank)
            for index, other in enumerate(bank):
                if not other["eligible"] and earlier(packet.key, other["packet"].key):
                    position = index
                    break
        bank.insert(position, entry)
        return True

    def update(self, now, cycle):
        # Mark entries eligible and late in place, noting the cycle in which each became late
        late_limit = (now - LATE_MARGIN) & TIME_MASK
        for bank in self.banks:
            for entry in bank:
                if not entry["eligible"] and not_later(entry["packet"].key, now):
                    entry["eligible"] = True
                elif entry["eligible"] and not entry["late"] and earlier(entry["packet"].deadline, late_limit):
                    entry["late"] = True
                    entry["late_since"] = cycle

    def migrate(self):
        """Remove and return the eligible bank head with the earliest key, late heads first.

        Among late heads only those that became late first take part.
        """
        heads = [bank[0] if bank and bank[0]["eligible"] else None for bank in self.banks]
        late = [head["late_since"] for head in heads if head is not None and head["late"]]
        if late:
            heads = [head if head is not None and head["late"] and head["late_since"] == min(late) else None
                     for head in heads]

        def pick(low, high):
            if heads[high] is None:
                return low
            if heads[low] is None:
                return high
            if earlier(heads[high]["packet"].key, heads[low]["packet"].key):
                return high
            return low

        first = pick(0, 1)
        second = pick(2, 3)
        winner = pick(first, second)
        if heads[winner] is None:
            return None
        return self.banks[winner].pop(0)


class DeadlineSorter:
    """Late entries first in the order they became late, then by D."""

    def __init__(self):
        self.entries = []

    def insert(self, entry):
        # Place a late entry behind every entry that became late no later than it
        if entry["late"]:
            position = sum(1 for other in self.entries
                           if other["late"] and other["late_since"] <= entry["late_since"])
        else:
            position = len(self.entries)
            for index, other in enumerate(self.entries):
                if not other["late"] and earlier(entry["packet"].deadline, other["packet"].deadline):
                    position = index
                    break
        self.entries.insert(position, entry)

    def update(self, now, cycle):
        # Mark late entries, keeping them a prefix
        late_limit = (now - LATE_MARGIN) & TIME_MASK
        turning = [entry for entry in self.entries
                   if not entry["late"] and earlier(entry["packet"].deadline, late_limit)]
        for entry in turning:
            self.entries.remove(entry)
            entry["late"] = True
            entry["late_since"] = cycle
            self.insert(entry)


class Port:
    """Both sorters of one port, stepped one cycle at a time."""

    def __init__(self, entries_per_bank):
        self.esort = EligibilitySorter(entries_per_bank)
        self.dsort = DeadlineSorter()
        self.departed = []
        self.credits_returned = 0
        self.cycles = 0
        self.migrating = None

    def count(self):
        """Return the packets held in both sorters and the migration register."""
        return self.esort.count() + len(self.dsort.entries) + (self.migrating is not None)

    def cycle(self, now, ready, incoming=None):
        """Step one cycle: age, depart, insert the migration register, migrate, then insert a request."""
        self.cycles += 1
        self.esort.update(now, self.cycles)
        self.dsort.update(now, self.cycles)

        # Decide the migration on the counts at the start of the cycle
        room = len(self.dsort.entries) + (self.migrating is not None) < DSORT_ENTRIES
        if ready and self.dsort.entries:
            self.departed.append(self.dsort.entries.pop(0)["packet"])
        if self.migrating is not None:
            self.dsort.insert(self.migrating)
            self.migrating = None
        if room:
            self.migrating = self.esort.migrate()
            if self.migrating is not None:
                self.credits_returned += 1
        if incoming is not None:
            if not self.esort.insert(incoming, now):
                incoming.dropped = True


def self_check():
    """Run the worked cases of the specification and report them."""
    scheduler = Scheduler()
    scheduler.table[5] = (1 << 28) | (200 << 18)
    scheduler.bounds[1] = 1000

    # Keep NE valid across two quarter boundaries
    keys = []
    for arrival in (262000, 262100, 524300):
        scheduler.advance(arrival)
        packet = scheduler.compute(Packet(0, 5, 1000, arrival))
        keys.append(packet.key)
    print(f"aging case: E_key {keys}")
    assert keys == [262000, 462000, 662000]

    # Clamp a key that runs past the window
    scheduler.table[6] = 200 << 18
    keys = []
    for _ in range(3):
        packet = scheduler.compute(Packet(0, 6, 1000, 600000))
        keys.append(packet.key)
    print(f"clamp case: E_key {keys}, WINDOW {packet.window}")
    assert keys == [600000, 800000, 862143] and packet.window

    # Carry the fraction of a 100 Gb/s flow of 64-byte frames
    scheduler.table[7] = inverse_rate(100e9)
    first = scheduler.compute(Packet(0, 7, 64, 600000))
    second = scheduler.compute(Packet(0, 7, 64, 600000))
    assert second.key == 600002 and second.deadline == 600002
    for _ in range(998):
        last = scheduler.compute(Packet(0, 7, 64, 600000))
    rate = 999 * 512 / ((last.eligible - first.eligible) / (1 << FRACTION_BITS) * 4e-9)
    print(f"rate case: {rate / 1e9:.3f} Gb/s over 1,000 packets")
    assert abs(rate - 100e9) < 0.01e9

    # Saturate the increment exactly at the limit
    scheduler.table[8] = 1 << 24
    packet = scheduler.compute(Packet(0, 8, 4096, 700000))
    below = scheduler.compute(Packet(0, 8, 4095, 700000))
    print(f"saturation case: {packet.saturated} at 4096 bytes, {below.saturated} at 4095 bytes")
    assert packet.saturated and not below.saturated

    # Start a quarter of the bound early in the ECO revision
    revised = Scheduler(revision="eco")
    revised.table[9] = (12 << 28) | (2000 << 8)
    revised.bounds[12] = 4000
    keys = [revised.compute(Packet(0, 9, 1024, 300000 + offset)).key for offset in (0, 2500, 2500, 6000)]
    print(f"burst case: E_key {keys}")
    assert keys == [299000, 301500, 303500, 305500]

    # Clamp from the arrival after a bound is raised (design review case V2)
    revised.table[10] = (13 << 28) | (1 << 24)
    revised.bounds[13] = 3
    for _ in range(2):
        revised.compute(Packet(0, 10, 4096, 400000))
    revised.bounds[13] = (1 << 18) - 1
    packet = revised.compute(Packet(0, 10, 4096, 401000))
    print(f"raised bound case: E_key {packet.key}, WINDOW {packet.window}")
    assert packet.key == 401000 + WINDOW - 1 and packet.window
    print("model self-check passed")


if __name__ == "__main__":
    self_check()
