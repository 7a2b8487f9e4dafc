from fir import BANK_WORDS, PROFILE_WORDS, STAGES, decode_stage, profile_valid

OKAY = 0
ERROR = 1

CTRL = 0x004
EVENT_CTRL = 0x008
EVENT_TIME = 0x00C
STATUS = 0x018
IRQ_MASK = 0x01C
NCO_FREQ = 0x020
IQ_INIT = 0x024
IQ_CFG = 0x028
NOTCH_CFG = 0x030
AGC_FAST = 0x040
AGC_SLOW = 0x044
AGC_DGAIN = 0x048
AGC_CTRL = 0x04C
SPUR_BASE = 0x2000
COEFFICIENT_BASE = 0x4000
BANK_STRIDE = 0x800

READ_ONLY = {0x000, 0x010, 0x014, 0x02C, 0x050, 0x0C0, 0x0C4, 0x0C8, 0x0CC}

WRITABLE = {
    CTRL: 0x001F037F,
    EVENT_CTRL: 0xFFFFFFFF,
    EVENT_TIME: 0xFFFFFFFF,
    STATUS: 0x0000003F,
    IRQ_MASK: 0x0000003F,
    NCO_FREQ: 0xFFFFFFFF,
    IQ_INIT: 0xFFFFFFFF,
    IQ_CFG: 0x000000F7,
    NOTCH_CFG: 0x0000000F,
    AGC_FAST: 0x03FF00FF,
    AGC_SLOW: 0x03FF00FF,
    AGC_DGAIN: 0x03FF00FF,
    AGC_CTRL: 0x0000017F,
}


def stage_address(profile, stage):
    return 0x080 + 16 * profile + 4 * stage


def gain_address(profile):
    return 0x08C + 16 * profile


def spur_address(word):
    return SPUR_BASE + 4 * word


def coefficient_address(bank, word):
    return COEFFICIENT_BASE + BANK_STRIDE * bank + 4 * word


def ctrl_fields(value):
    return {
        "enable": value & 1,
        "iq_track": value >> 1 & 1,
        "notch_on": value >> 2 & 1,
        "notch_track": value >> 3 & 1,
        "fast_agc": value >> 4 & 1,
        "slow_agc": value >> 5 & 1,
        "dgain_loop": value >> 6 & 1,
        "profile": value >> 8 & 3,
        "plan": value >> 16 & 31,
    }


class Registers:
    def __init__(self):
        self.values = {address: 0 for address in WRITABLE}
        self.values[IQ_INIT] = 0x00004000
        self.values[AGC_CTRL] = 0x00000040
        self.stage_config = [[0x11] * STAGES for _ in range(4)]
        self.profile_gain = [0x10] * 4
        self.spur = [0] * 256
        self.banks = [[0] * BANK_WORDS for _ in range(STAGES)]

    def stages(self, profile):
        return [decode_stage(word) for word in self.stage_config[profile]]

    def refuses_ctrl(self, value):
        fields = ctrl_fields(value)
        return fields["enable"] and not profile_valid(self.stages(fields["profile"]))

    def write(self, address, data):
        """Apply a word write while the data path is stopped or running; return the response."""
        data &= 0xFFFFFFFF
        ctrl = ctrl_fields(self.values[CTRL])
        running = ctrl["enable"]

        if address in READ_ONLY:
            return OKAY

        if address in WRITABLE:
            if address in (CTRL, EVENT_CTRL) and self.refuses_ctrl(data):
                return ERROR
            if address == STATUS:
                return OKAY
            self.values[address] = data & WRITABLE[address]
            return OKAY

        if 0x080 <= address < 0x0C0 and address % 4 == 0:
            profile = (address - 0x080) // 16
            slot = (address - 0x080) % 16 // 4
            if running and ctrl["profile"] == profile:
                return ERROR
            if slot == 3:
                self.profile_gain[profile] = data & 0x3F
            else:
                self.stage_config[profile][slot] = data & 0x001F0FFF
            return OKAY

        if SPUR_BASE <= address < SPUR_BASE + 0x400 and address % 4 == 0:
            word = (address - SPUR_BASE) // 4
            if running and ctrl["notch_on"] and word // 8 == ctrl["plan"]:
                return ERROR
            self.spur[word] = data
            return OKAY

        top = COEFFICIENT_BASE + STAGES * BANK_STRIDE
        if COEFFICIENT_BASE <= address < top and address % 4 == 0:
            bank = (address - COEFFICIENT_BASE) // BANK_STRIDE
            word = (address - COEFFICIENT_BASE) % BANK_STRIDE // 4
            if running and word // PROFILE_WORDS == ctrl["profile"]:
                return ERROR
            self.banks[bank][word] = data
            return OKAY

        return ERROR
