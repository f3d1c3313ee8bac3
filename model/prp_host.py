"""Host packets, registers and occasions of the positioning reference processor."""

import prp_model as m

# Opcodes
WRITE = 0x01
READ = 0x02
REF_LOAD = 0x03
PEER_LOAD = 0x04
ARM = 0x05
CANCEL = 0x06

RANGE = 0x81
LOST = 0x82
RESET = 0x83
REGISTER = 0x84

LOST_TIMEOUT = 0
LOST_CANCEL = 1
LOST_SAMPLE_RESET = 2

# Register addresses and the bits that each one keeps
ID = 0x00
CAP_CFG = 0x01
OCC_CFG = 0x02
THRESHOLD = 0x03
CAL_OFFSET = 0x04
TIMEOUT = 0x05
HYP_STEP = (0x08, 0x09, 0x0A, 0x0B)
STATUS = 0x10
OCCASIONS = 0x11
TIME = 0x12

ID_VALUE = 0x50525001

WRITABLE = {
    CAP_CFG: 0x0000000F,
    OCC_CFG: 0x0000013F,
    THRESHOLD: 0x000000FF,
    CAL_OFFSET: 0x0000FFFF,
    TIMEOUT: 0x0000FFFF,
    HYP_STEP[0]: 0x0000FFFF,
    HYP_STEP[1]: 0x0000FFFF,
    HYP_STEP[2]: 0x0000FFFF,
    HYP_STEP[3]: 0x0000FFFF,
}

RESET_VALUES = {
    CAP_CFG: 0x4,
    OCC_CFG: 0x8,
    THRESHOLD: 0x40,
    CAL_OFFSET: 0x0,
    TIMEOUT: 0x40,
    HYP_STEP[0]: 0x0,
    HYP_STEP[1]: 0x0,
    HYP_STEP[2]: 0x0,
    HYP_STEP[3]: 0x0,
}

PEER_STATE_WORDS = 64
RANGE_LENGTH = 4


# Packet encoding

def header(opcode, index=0, length=0):
    return ((opcode & 0xFF) << 24) | ((index & 0xFF) << 16) | (length & 0xFFFF)


def split_header(word):
    return word >> 24, (word >> 16) & 0xFF, word & 0xFFFF


def write_packet(address, values):
    return [header(WRITE, address, len(values))] + [value & 0xFFFFFFFF for value in values]


def read_packet(address):
    return [header(READ, address)]


def ref_load_packet(peer, symbols):
    if len(symbols) != m.PASS_SAMPLES:
        raise ValueError("a reference holds 2,048 symbols")
    return [header(REF_LOAD, peer, m.REF_WORDS_PER_PEER)] + m.pack_references(symbols)


def peer_load_packet(slot, peer_state):
    return [header(PEER_LOAD, slot, 2), peer_state & 0xFFFFFFFF, peer_state >> 32]


def arm_packet():
    return [header(ARM)]


def cancel_packet():
    return [header(CANCEL)]


def cap_cfg(shift):
    return shift & 0xF


def occ_cfg(peers, slot_bank, accumulate):
    return (peers & 0xF) | ((slot_bank & 3) << 4) | (int(accumulate) << 8)


def status_word(armed=False, running=False, refs_locked=False, busy=0, epoch=0,
                tx_stamp_valid=False, bad_packets=0):
    return (int(armed) | (int(running) << 1) | (int(refs_locked) << 2) | ((busy & 0xF) << 4)
            | ((epoch & 0xFF) << 8) | (int(tx_stamp_valid) << 16) | ((bad_packets & 0xFF) << 24))


def occasions_word(completed, lost):
    return (completed & 0xFFFF) | ((lost & 0xFFFF) << 16)


# Report encoding and decoding

def range_status(detected, range_valid, last, hypothesis, epoch, first_path):
    return ((int(detected) << 31) | (int(range_valid) << 30) | (int(last) << 29)
            | ((hypothesis & 3) << 26) | ((epoch & 0xFF) << 16) | (first_path & 0xFFF))


def range_report(slot, status, range_word, peak, noise_value):
    return [header(RANGE, slot, RANGE_LENGTH), status, range_word & 0xFFFFFFFF, peak, noise_value]


def lost_report(reason):
    return [header(LOST, reason)]


def reset_report():
    return [header(RESET)]


def register_report(address, value):
    """A value of None stands for a word that depends on time, which the testbench masks."""
    return [header(REGISTER, address, 1), None if value is None else value & 0xFFFFFFFF]


def split_packets(words):
    """Cut a word stream into (opcode, index, payload) packets."""
    packets = []
    position = 0
    while position < len(words):
        opcode, index, length = split_header(words[position])
        payload = words[position + 1:position + 1 + length]
        if len(payload) != length:
            raise ValueError(f"packet at word {position} is cut off")
        packets.append((opcode, index, payload))
        position += 1 + length
    return packets


def decode_range(payload):
    status, range_word, peak, noise_value = payload
    return {
        "detected": bool(status >> 31),
        "range_valid": bool((status >> 30) & 1),
        "last": bool((status >> 29) & 1),
        "hypothesis": (status >> 26) & 3,
        "epoch": (status >> 16) & 0xFF,
        "first_path": status & 0xFFF,
        "range": m.to_signed(range_word, 32),
        "peak": peak,
        "noise": noise_value,
    }


# Processor state seen from the host

class Processor:
    """Register, reference and peer state, and the profile stores of the four partitions.

    Timing is left to the caller: an occasion is run with its capture, its
    start time, the transmit stamp then in force and the epoch.
    """

    def __init__(self, lags):
        self.lags = lags
        self.registers = dict(RESET_VALUES)
        self.references = [[0] * m.PASS_SAMPLES for _ in range(m.PEERS_MAX)]
        self.peer_state = [0] * PEER_STATE_WORDS
        self.stores = [m.ProfileStore() for _ in range(m.PARTITIONS)]
        self.bad_packets = 0
        self.completed = 0
        self.lost = 0

    def register_value(self, address, epoch=0, tx_stamp_valid=False):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return status_word(epoch=epoch, tx_stamp_valid=tx_stamp_valid, bad_packets=self.bad_packets)
        if address == OCCASIONS:
            return occasions_word(self.completed, self.lost)
        if address == TIME:
            return None
        return self.registers.get(address, 0)

    def host_packets(self, words, epoch=0, tx_stamp_valid=False):
        """Apply an inbound stream while no occasion runs, and return the reports it causes."""
        reports = []
        for opcode, index, payload in split_packets(words):
            if opcode == WRITE:
                for offset, value in enumerate(payload):
                    address = index + offset
                    if address in WRITABLE:
                        self.registers[address] = value & WRITABLE[address]
            elif opcode == READ:
                reports += register_report(index, self.register_value(index, epoch, tx_stamp_valid))
            elif opcode == REF_LOAD and index < m.PEERS_MAX and len(payload) == m.REF_WORDS_PER_PEER:
                self.references[index] = m.unpack_references(payload)
            elif opcode == PEER_LOAD and index < PEER_STATE_WORDS and len(payload) == 2:
                self.peer_state[index] = payload[0] | (payload[1] << 32)
            elif opcode not in (ARM, CANCEL):
                self.bad_packets = (self.bad_packets + 1) & 0xFF
        return reports

    def settings(self):
        shift = min(8, self.registers[CAP_CFG] & 0xF)
        occasion = self.registers[OCC_CFG]
        peers = min(8, max(1, occasion & 0xF))
        return {
            "shift": shift,
            "peers": peers,
            "slot_bank": (occasion >> 4) & 3,
            "accumulate": bool((occasion >> 8) & 1),
            "factor": self.registers[THRESHOLD] & 0xFF,
            "cal_offset": self.registers[CAL_OFFSET] & 0xFFFF,
            "hyp_steps": [self.registers[address] & 0xFFFF for address in HYP_STEP],
        }

    def passes(self):
        """Descriptors of one occasion as (peer, slot, lag base, accumulate)."""
        settings = self.settings()
        descriptors = []
        for peer in range(settings["peers"]):
            slot = settings["slot_bank"] * 8 + peer
            for lag_base in m.lag_bases(self.lags):
                descriptors.append((peer, slot, lag_base, settings["accumulate"]))
        return descriptors

    def run_occasion(self, fe_samples, start_time, tx_time, epoch):
        """Replay, first path and ranging of one captured occasion.

        tx_time is the transmit stamp of the current epoch, or None. Returns
        the RANGE reports and a per-peer detail list.
        """
        settings = self.settings()
        samples = m.capture(fe_samples, settings["shift"])
        rotated = [m.rotate_pass(samples, step) for step in settings["hyp_steps"]]
        for peer, slot, lag_base, accumulate in self.passes():
            for partition in range(m.PARTITIONS):
                m.run_pass(self.stores[partition], rotated[partition], self.references[peer],
                           slot, lag_base, self.lags, accumulate)

        reports = []
        details = []
        for peer in range(settings["peers"]):
            slot = settings["slot_bank"] * 8 + peer
            profiles = [store.slot_profile(slot) for store in self.stores]
            result = m.detect(profiles, settings["factor"])
            range_valid = result["detected"] and tx_time is not None
            range_word = 0
            round_trip = None
            if range_valid:
                reply_delay = self.peer_state[slot] & 0xFFFFFFFF
                round_trip = m.round_trip(start_time, result["first_path"], settings["cal_offset"],
                                          tx_time, reply_delay)
                range_word = m.range_value(round_trip)
                self.peer_state[slot] = (self.peer_state[slot] & 0xFFFFFFFF) | (m.to_unsigned(range_word, 32) << 32)
            detected = result["detected"]
            status = range_status(detected, range_valid, peer == settings["peers"] - 1,
                                  result["hypothesis"] if detected else 0, epoch,
                                  result["first_path"] if detected else 0)
            peak = result["combined"][result["first_bin"]] if detected else 0
            reports += range_report(slot, status, range_word, peak, result["noise"] if detected else 0)
            details.append(dict(result, peer=peer, slot=slot, round_trip=round_trip, range=range_word,
                                range_valid=range_valid, profiles=profiles))
        self.completed = (self.completed + 1) & 0xFFFF
        return reports, details
