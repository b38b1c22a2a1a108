# Mode S reply formats and parity

GENERATOR = 0x1FFF409


def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def crc24(data_bits):
    register = 0
    for bit in data_bits:
        top = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if top:
            register ^= GENERATOR & 0xFFFFFF
    return register


def syndrome(bits):
    return crc24(bits[:-24]) ^ value_of(bits[-24:])


def single_bit_syndromes(length):
    table = []
    for position in range(length):
        error = [0] * length
        error[position] = 1
        table.append(syndrome(error))
    return table


def with_parity(head_bits, overlay):
    parity = crc24(head_bits) ^ overlay
    return head_bits + bits_of(parity, 24)


def df11(capability, address, interrogator):
    head = bits_of(11, 5) + bits_of(capability, 3) + bits_of(address, 24)
    return with_parity(head, interrogator & 0x7F)


def df17(capability, address, message):
    head = bits_of(17, 5) + bits_of(capability, 3) + bits_of(address, 24) + bits_of(message, 56)
    return with_parity(head, 0)


def df18(control, address, message):
    head = bits_of(18, 5) + bits_of(control, 3) + bits_of(address, 24) + bits_of(message, 56)
    return with_parity(head, 0)


def df20(flight_status, downlink_request, utility, altitude, message, address):
    head = (bits_of(20, 5) + bits_of(flight_status, 3) + bits_of(downlink_request, 5)
            + bits_of(utility, 6) + bits_of(altitude, 13) + bits_of(message, 56))
    return with_parity(head, address)


def df4(flight_status, downlink_request, utility, altitude, address):
    head = (bits_of(4, 5) + bits_of(flight_status, 3) + bits_of(downlink_request, 5)
            + bits_of(utility, 6) + bits_of(altitude, 13))
    return with_parity(head, address)


def df5(flight_status, downlink_request, utility, identity, address):
    head = (bits_of(5, 5) + bits_of(flight_status, 3) + bits_of(downlink_request, 5)
            + bits_of(utility, 6) + bits_of(identity, 13))
    return with_parity(head, address)


def random_reply(rng, kind):
    address = int(rng.integers(1, 1 << 24))
    if kind == "DF11":
        return df11(int(rng.integers(0, 8)), address, int(rng.integers(0, 16)))
    if kind == "DF17":
        return df17(5, address, int(rng.integers(0, 1 << 56, dtype="uint64")))
    if kind == "DF18":
        return df18(int(rng.integers(0, 8)), address, int(rng.integers(0, 1 << 56, dtype="uint64")))
    if kind == "DF20":
        return df20(0, 0, 0, int(rng.integers(0, 1 << 13)), int(rng.integers(0, 1 << 56, dtype="uint64")), address)
    if kind == "DF4":
        return df4(0, 0, 0, int(rng.integers(0, 1 << 13)), address)
    if kind == "DF5":
        return df5(0, 0, 0, int(rng.integers(0, 1 << 13)), address)
    raise ValueError(kind)
