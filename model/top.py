# Output FIFOs and stream merger of the top, cycle by cycle on clk_core.
# Macro read latency and the register stages are not modelled, so beat order
# between ports is indicative only. The packets of each port are exact.

from collections import deque

PORTS = 4
ROWS = 128
ROW_BYTES = 16
DESCRIPTORS = 8
BEAT_BYTES = 32
OUT_BYTES = 8


class OutBeat:
    """One out_ beat of a port."""

    __slots__ = ("data", "start", "end", "error")

    def __init__(self, data, start, end, error):
        self.data = data
        self.start = start
        self.end = end
        self.error = error


class StreamBeat:
    __slots__ = ("port", "data", "last", "error", "truncated")

    def __init__(self, port, data, last, error, truncated):
        self.port = port
        self.data = data
        self.last = last
        self.error = error
        self.truncated = truncated

    @property
    def keep(self):
        return (1 << len(self.data)) - 1

    @property
    def user(self):
        if not self.last:
            return 0
        return int(self.error) | int(self.truncated) << 1


def out_beats(data, error, width=OUT_BYTES):
    beats = []
    for start in range(0, len(data), width):
        end = start + width >= len(data)
        beats.append(OutBeat(data[start:start + width], start == 0, end, error and end))
    return beats


class OutputFifo:
    """Rows of 16 bytes with a descriptor per packet.

    A row that is not the last of its packet is written only while more than one
    row and more than one descriptor are free. Otherwise it is written into the
    reserve as the packet's end (truncated) and the rest of the packet is dropped.
    The last row of a packet needs one free row and one free descriptor. A packet
    that finds the reserve in use is lost without an end, and is counted too."""

    def __init__(self):
        self.rows = deque()  # (bytes, end, error, truncated)
        self.descriptors = 0
        self.partial = []
        self.dropping = False
        self.dropped = 0
        self.delivered = 0

    def free_rows(self):
        return ROWS - len(self.rows)

    def free_descriptors(self):
        return DESCRIPTORS - self.descriptors

    def write_row(self, data, end, error, truncated):
        self.rows.append((data, end, error, truncated))
        if end:
            self.descriptors += 1

    def push(self, beat):
        if beat.start:
            self.partial = []
            self.dropping = False
        if self.dropping:
            return
        self.partial.extend(beat.data)

        while len(self.partial) > ROW_BYTES or (len(self.partial) == ROW_BYTES and not beat.end):
            row, self.partial = self.partial[:ROW_BYTES], self.partial[ROW_BYTES:]
            if self.free_rows() > 1 and self.free_descriptors() > 1:
                self.write_row(row, False, False, False)
                continue
            if self.free_rows() >= 1 and self.free_descriptors() >= 1:
                self.write_row(row, True, False, True)
            self.dropped += 1
            self.dropping = True
            return

        if beat.end:
            if self.free_rows() >= 1 and self.free_descriptors() >= 1:
                self.write_row(self.partial, True, beat.error, False)
            else:
                self.dropped += 1
            self.partial = []

    def beat_ready(self):
        if not self.rows:
            return False
        return self.rows[0][1] or len(self.rows) >= 2

    def pop(self, port):
        data, end, error, truncated = self.rows.popleft()
        if not end:
            second, end, error, truncated = self.rows.popleft()
            data = data + second
        if end:
            self.descriptors -= 1
            self.delivered += 1
        return StreamBeat(port, data, end, error, truncated)


class Merger:
    def __init__(self):
        self.fifos = [OutputFifo() for _ in range(PORTS)]
        self.last_port = PORTS - 1

    def cycle(self, ready):
        if not ready:
            return None
        for step in range(1, PORTS + 1):
            port = (self.last_port + step) % PORTS
            if self.fifos[port].beat_ready():
                self.last_port = port
                return self.fifos[port].pop(port)
        return None


def simulate(port_schedules, ready, cycles):
    """port_schedules[k] maps a cycle to port k's out_ beat. ready(cycle) gives tready."""
    merger = Merger()
    beats = []
    for cycle in range(cycles):
        beat = merger.cycle(ready(cycle))
        if beat is not None:
            beats.append(beat)
        for port, schedule in enumerate(port_schedules):
            if cycle in schedule:
                merger.fifos[port].push(schedule[cycle])
    return beats, merger


def packets_by_port(beats):
    """Groups stream beats into (data, error, truncated) per port."""
    result = [[] for _ in range(PORTS)]
    current = [[] for _ in range(PORTS)]
    for beat in beats:
        current[beat.port].extend(beat.data)
        if beat.last:
            result[beat.port].append((current[beat.port], beat.error, beat.truncated))
            current[beat.port] = []
    return result


def line_rate_schedule(packets, bytes_per_cycle, first_cycle=0):
    """out_ beats of (data, error) packets, at an average of bytes_per_cycle."""
    schedule = {}
    time = float(first_cycle)
    for data, error in packets:
        for beat in out_beats(data, error):
            cycle = int(time)
            while cycle in schedule:
                cycle += 1
            schedule[cycle] = beat
            time = max(time + len(beat.data) / bytes_per_cycle, cycle + 1)
    return schedule
