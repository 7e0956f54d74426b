IDLE_WORD = 0
SYNC_MARK = 0x3C78F1
ZONE_SHIFT = 6


def run_class(length):
    if 2 <= length <= 8:
        return length - 2
    return 7


def words_to_bits(words):
    return [(word >> position) & 1 for word in words for position in range(32)]


def bits_to_words(bits):
    if len(bits) % 32:
        raise ValueError("channel bits must fill whole 32-bit words")
    words = []
    for start in range(0, len(bits), 32):
        word = 0
        for position, bit in enumerate(bits[start:start + 32]):
            word |= bit << position
        words.append(word)
    return words


def runs(bits):
    result = []
    start = 0
    while start < len(bits):
        end = start
        while end < len(bits) and bits[end] == bits[start]:
            end += 1
        result.append((bits[start], end - start))
        start = end
    return result


def laser_word(gate, lead, trail, level):
    return gate | (lead & 0xF) << 1 | (trail & 0xF) << 5 | (level & 0x3) << 9


def table_addresses(space_before, mark, space_after, zone):
    lead_address = (zone & 3) << ZONE_SHIFT | run_class(space_before) << 3 | run_class(mark)
    trail_address = (zone & 3) << ZONE_SHIFT | run_class(space_after) << 3 | run_class(mark)
    return lead_address, trail_address


def laser_words(bits, lead_table, trail_table, power_table, zone):
    """Laser word of every channel bit, from NRZ bits (1 is a mark)."""
    record_runs = runs(bits)
    words = []
    space_before = 0
    for index, (value, length) in enumerate(record_runs):
        if value == 0:
            words.extend([IDLE_WORD] * length)
            space_before = length
            continue
        space_after = 0
        if index + 1 < len(record_runs):
            space_after = record_runs[index + 1][1]
        lead_address, trail_address = table_addresses(space_before, length, space_after, zone)
        lead = lead_table[lead_address] & 0xF
        trail = trail_table[trail_address] & 0xF
        level = power_table[lead_address] & 0x3
        for position in range(length):
            first = position == 0
            last = position == length - 1
            words.append(laser_word(1, lead if first else 0, trail if last else 0, level))
        space_before = 0
    return words


def write_record(channel_words, tables, zone):
    """Laser words of a whole write; tables holds lead, trail and power, 256 words each."""
    lead_table = tables[0:256]
    trail_table = tables[256:512]
    power_table = tables[512:768]
    return laser_words(words_to_bits(channel_words), lead_table, trail_table, power_table, zone)
