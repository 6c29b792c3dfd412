TRS = 1
CFG_WRITE = 2
CFG_READ = 3
TABLE_LOAD = 4


def header(kind, symbol=0, length=0, address=0):
    return (((kind & 0xF) << 92) | ((symbol & 0x3) << 90)
            | ((length & 0x3FF) << 80) | ((address & 0xFF) << 72))


def fields(data):
    return {
        "kind": (data >> 92) & 0xF,
        "symbol": (data >> 90) & 0x3,
        "length": (data >> 80) & 0x3FF,
        "address": (data >> 72) & 0xFF,
    }


def packet(head, payload):
    words = [head] + list(payload)
    return [(int(n == len(words) - 1), data) for n, data in enumerate(words)]


def trs_symbol(pos, words):
    return packet(header(TRS, pos, len(words)), words)


def config_write(address, values):
    return packet(header(CFG_WRITE, 0, len(values), address), [v & 0xFFFFFFFF for v in values])


def config_read(address):
    return packet(header(CFG_READ, 0, 0, address), [])


def table_load(address, words):
    return packet(header(TABLE_LOAD, 0, len(words), address), [w & 0xFFFFFFFF for w in words])
