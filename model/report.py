"""Compressed beamforming report on fb_: encoder, and the ingest decoder with its checks."""

PHI_BITS = 9
PSI_BITS = 7
AVG_SNR_BITS = 8
DELTA_SNR_BITS = 4

ERROR_NONE = 0
ERROR_STATION_RANGE = 1
ERROR_STATION_REPEATED = 2
ERROR_NC = 3
ERROR_LENGTH = 4
ERROR_SIZES = 5


def angle_pairs(nc):
    return sum(8 - i for i in range(1, nc + 1))


def body_bits(nc, groups):
    return AVG_SNR_BITS * nc + 16 * angle_pairs(nc) * groups + DELTA_SNR_BITS * nc * groups


def body_beats(nc, groups):
    return -(-body_bits(nc, groups) // 64)


def header_word(station, nc, sounding):
    return (station & 0x7) | (((nc - 1) & 0x3) << 3) | ((sounding & 0xFF) << 8)


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


class Report:
    """One station's report.

    avg_snr[c] is the 8-bit code of stream c, angles[g][i-1] = (phis, psis)
    for column i of group g, and delta_snr[g][c] the 4-bit code.
    """

    def __init__(self, station, nc, sounding, avg_snr, angles, delta_snr):
        self.station = station
        self.nc = nc
        self.sounding = sounding
        self.avg_snr = list(avg_snr)
        self.angles = angles
        self.delta_snr = delta_snr

    @property
    def groups(self):
        return len(self.angles)


# Encoder

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, bits):
        if not 0 <= field < (1 << bits):
            raise ValueError(f"field {field} does not fit {bits} bits")
        self.value |= field << self.length
        self.length += bits


def body_string(report):
    """The body bit string in the standard order, as (value, length)."""
    writer = BitWriter()
    for code in report.avg_snr:
        writer.put(to_unsigned(code, AVG_SNR_BITS), AVG_SNR_BITS)

    for angle_set in report.angles:
        for i in range(1, report.nc + 1):
            phis, psis = angle_set[i - 1]
            if len(phis) != 8 - i or len(psis) != 8 - i:
                raise ValueError(f"column {i} needs {8 - i} phi and psi codes")
            for code in phis:
                writer.put(code, PHI_BITS)
            for code in psis:
                writer.put(code, PSI_BITS)

    for deltas in report.delta_snr:
        for code in deltas:
            writer.put(to_unsigned(code, DELTA_SNR_BITS), DELTA_SNR_BITS)
    return writer.value, writer.length


def encode(report):
    """Beats (tdata, tlast) of one report: the header, then ceil(B/64) body beats."""
    value, length = body_string(report)
    assert length == body_bits(report.nc, report.groups)
    count = -(-length // 64)
    beats = [(header_word(report.station, report.nc, report.sounding), False)]
    for n in range(count):
        beats.append(((value >> (64 * n)) & ((1 << 64) - 1), n == count - 1))
    return beats


# Decoder

class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def get(self, bits):
        field = (self.value >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return field


def decode_body(station, nc, sounding, groups, body_words):
    value = 0
    for n, word in enumerate(body_words):
        value |= word << (64 * n)
    reader = BitReader(value)

    avg_snr = [to_signed(reader.get(AVG_SNR_BITS), AVG_SNR_BITS) for _ in range(nc)]
    angles = []
    for _ in range(groups):
        angle_set = []
        for i in range(1, nc + 1):
            phis = [reader.get(PHI_BITS) for _ in range(8 - i)]
            psis = [reader.get(PSI_BITS) for _ in range(8 - i)]
            angle_set.append((phis, psis))
        angles.append(angle_set)
    delta_snr = [[to_signed(reader.get(DELTA_SNR_BITS), DELTA_SNR_BITS) for _ in range(nc)]
                 for _ in range(groups)]
    return Report(station, nc, sounding, avg_snr, angles, delta_snr)


class Sizes:
    """Fields of the SIZES register."""

    def __init__(self, value):
        self.value = value
        self.stations = value & 0xF
        self.nc = [((value >> (4 + 2 * s)) & 0x3) + 1 for s in range(8)]
        self.groups = ((value >> 20) & 0x7F) + 1

    @property
    def streams(self):
        return sum(self.nc[:self.stations])

    def valid(self):
        return 1 <= self.stations <= 8 and self.streams <= 8

    def base(self, station):
        return sum(self.nc[:station])

    @staticmethod
    def encode(ncs, groups):
        value = len(ncs) | ((groups - 1) << 20)
        for s, nc in enumerate(ncs):
            value |= (nc - 1) << (4 + 2 * s)
        return value


class Ingest:
    """Report checks of one armed sounding, beat by beat.

    Accepted reports are handed to on_report as they complete. After the
    first error every further beat is discarded.
    """

    def __init__(self, sizes, sounding, on_report):
        self.sizes = sizes
        self.sounding = sounding
        self.on_report = on_report
        self.error = ERROR_NONE
        self.received = set()
        self.discarded_reports = 0
        self.state = "header"
        self.station = None
        self.nc = None
        self.expected = 0
        self.body = []

    @property
    def complete(self):
        return self.error == ERROR_NONE and len(self.received) == self.sizes.stations

    def stop(self, code):
        if self.error == ERROR_NONE:
            self.error = code
        self.state = "stopped"

    def beat(self, tdata, tlast):
        if self.state == "stopped" or self.complete:
            return
        if self.state == "discard":
            if tlast:
                self.state = "header"
            return
        if self.state == "header":
            self.header(tdata, tlast)
            return

        self.body.append(tdata)
        if len(self.body) < self.expected and not tlast:
            return
        if len(self.body) < self.expected or not tlast:
            # early fb_tlast, or none on the expected last beat
            self.stop(ERROR_LENGTH)
            return
        report = decode_body(self.station, self.nc, self.sounding, self.sizes.groups, self.body)
        self.received.add(self.station)
        self.state = "header"
        self.on_report(report)

    def header(self, tdata, tlast):
        station = tdata & 0x7
        nc = ((tdata >> 3) & 0x3) + 1
        sounding = (tdata >> 8) & 0xFF

        if sounding != self.sounding:
            self.discarded_reports += 1
            self.state = "header" if tlast else "discard"
            return
        if station >= self.sizes.stations:
            self.stop(ERROR_STATION_RANGE)
            return
        if station in self.received:
            self.stop(ERROR_STATION_REPEATED)
            return
        if nc != self.sizes.nc[station]:
            self.stop(ERROR_NC)
            return
        if tlast:
            self.stop(ERROR_LENGTH)
            return

        self.station = station
        self.nc = nc
        self.expected = body_beats(nc, self.sizes.groups)
        self.body = []
        self.state = "body"
