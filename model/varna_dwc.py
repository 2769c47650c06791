import collections

ROWS = 32
COLUMNS = 4
TILES = 8
CHANNELS = 32
SKEW = ROWS - 1
SET_WORDS = 16
TAP_WORDS = 40
TAP_STAGES = 5
PERIOD = 9

MIN_PIXELS = 64
MAX_PIXELS = 0xFFFF
MIN_SETS = 1
MAX_SETS = 0xFF
MIN_WIDTH = 3
MAX_WIDTH = 62
MIN_HEIGHT = 3
MAX_HEIGHT = 0xFFFF


# REGISTER MAP

Register = collections.namedtuple("Register", "offset name access reset")

REGISTERS = (
    Register(0x000, "ID", "RO", 0x56440001),
    Register(0x004, "MODE", "RW", 0x00000000),
    Register(0x008, "PW_SHAPE", "RW", 0x00010040),
    Register(0x00C, "DW_SHAPE", "RW", 0x00030003),
    Register(0x010, "IRQ_ENABLE", "RW", 0x00000000),
    Register(0x014, "START", "WO", 0x00000000),
    Register(0x018, "STATUS", "RO", 0x00000000),
    Register(0x01C, "IRQ_STATUS", "W1C", 0x00000000),
    Register(0x020, "WORD_COUNT", "RO", 0x00000000),
)

# Register fields as (msb, lsb, name)
REGISTER_FIELDS = {
    "ID": ((31, 0, "id"),),
    "MODE": ((0, 0, "mode"),),
    "PW_SHAPE": ((15, 0, "pixels"), (23, 16, "sets")),
    "DW_SHAPE": ((5, 0, "width"), (31, 16, "height")),
    "IRQ_ENABLE": ((0, 0, "done"),),
    "START": ((0, 0, "start"),),
    "STATUS": ((0, 0, "busy"), (1, 1, "done_pending"), (31, 16, "layers_done")),
    "IRQ_STATUS": ((0, 0, "done_pending"),),
    "WORD_COUNT": ((31, 0, "words"),),
}

LAST_OFFSET = REGISTERS[-1].offset

MODE_POINTWISE = 0
MODE_DEPTHWISE = 1


def register(name):
    for entry in REGISTERS:
        if entry.name == name:
            return entry
    raise KeyError(name)


def field_mask(name):
    mask = 0
    for msb, lsb, _ in REGISTER_FIELDS[name]:
        mask |= ((1 << (msb - lsb + 1)) - 1) << lsb
    return mask


def pw_shape_value(sets, pixels):
    return (sets << 16) | pixels


def dw_shape_value(height, width):
    return (height << 16) | width


def pw_shape_valid(sets, pixels):
    return MIN_SETS <= sets <= MAX_SETS and MIN_PIXELS <= pixels <= MAX_PIXELS


def dw_shape_valid(height, width):
    return MIN_WIDTH <= width <= MAX_WIDTH and MIN_HEIGHT <= height <= MAX_HEIGHT


# ARITHMETIC

def wrap32(value):
    return ((value + 2**31) % 2**32) - 2**31


def int8_byte(value):
    value = int(value)
    if not -128 <= value <= 127:
        raise ValueError("not an int8 value: %d" % value)
    return value & 0xFF


def lane_bits(value):
    return wrap32(value) & 0xFFFFFFFF


def pack_lanes(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= lane_bits(value) << (32 * lane)
    return word


def unpack_lanes(word):
    return [wrap32((word >> (32 * lane)) & 0xFFFFFFFF) for lane in range(COLUMNS)]


# POINTWISE

PointwiseLayer = collections.namedtuple("PointwiseLayer", "beats words results")


def pw_counts(sets, pixels):
    pixel_count = sets * pixels
    return pixel_count + SKEW, SET_WORDS * sets, pixel_count


def pw_beats(activations):
    pixel_count = len(activations)
    beats = []
    for wavefront in range(pixel_count + SKEW):
        beat = 0
        for row in range(ROWS):
            pixel = wavefront - row
            if 0 <= pixel < pixel_count:
                beat |= int8_byte(activations[pixel][row]) << (8 * row)
        beats.append(beat)
    return beats


def pw_weight_words(weights):
    words = []
    for weight_set in weights:
        for index in range(SET_WORDS):
            word = 0
            for half, row in enumerate((30 - 2 * index, 31 - 2 * index)):
                for column in range(COLUMNS):
                    word |= int8_byte(weight_set[row][column]) << (32 * half + 8 * column)
            words.append(word)
    return words


def pw_sums(activations, weights, pixels):
    sums = []
    for pixel, channels in enumerate(activations):
        weight_set = weights[pixel // pixels]
        lanes = []
        for column in range(COLUMNS):
            total = 0
            for row in range(ROWS):
                total += int(channels[row]) * int(weight_set[row][column])
            lanes.append(wrap32(total))
        sums.append(lanes)
    return sums


def pw_layer(activations, weights, pixels):
    sets = len(weights)
    if not pw_shape_valid(sets, pixels):
        raise ValueError("pointwise shape out of range: SETS %d, PIXELS %d" % (sets, pixels))
    if len(activations) != sets * pixels:
        raise ValueError("expected %d pixels, got %d" % (sets * pixels, len(activations)))
    results = [pack_lanes(lanes) for lanes in pw_sums(activations, weights, pixels)]
    return PointwiseLayer(pw_beats(activations), pw_weight_words(weights), results)


# DEPTHWISE

DepthwiseLayer = collections.namedtuple("DepthwiseLayer", "beats words results")


def dw_output_count(height, width):
    return (height - 2) * (width - 2)


def dw_counts(height, width):
    outputs = dw_output_count(height, width)
    return height * width, TAP_WORDS, 8 * (outputs + 4)


def dw_outputs(image, kernels):
    height = len(image)
    width = len(image[0])
    outputs = []
    for row in range(height - 2):
        for column in range(width - 2):
            lanes = []
            for channel in range(CHANNELS):
                total = 0
                for ki in range(3):
                    for kj in range(3):
                        total += int(image[row + ki][column + kj][channel]) * int(kernels[channel][ki][kj])
                lanes.append(wrap32(total))
            outputs.append(lanes)
    return outputs


def exit_phase(tile, lane):
    return (tile - 2 * lane) % TILES


def drain_offset(tile, lane):
    return (exit_phase(tile, lane) + 4 * tile + 1) % PERIOD


def exit_lag(tile, lane):
    span = 53 + drain_offset(tile, lane) - 4 * tile - exit_phase(tile, lane)
    if span % PERIOD:
        raise ArithmeticError("lag of tile %d lane %d is not whole" % (tile, lane))
    return span // PERIOD


def dw_beats(image):
    beats = []
    for pixels in image:
        for channels in pixels:
            beat = 0
            for channel in range(CHANNELS):
                beat |= int8_byte(channels[channel]) << (8 * channel)
            beats.append(beat)
    return beats


def dw_tap_words(kernels):
    words = []
    for index in range(TAP_WORDS):
        tile = TILES - 1 - index // TAP_STAGES
        stage = TAP_STAGES - 1 - index % TAP_STAGES
        word = 0
        for half in range(2):
            tap = 2 * stage + half
            if tap > 8:
                continue
            for lane in range(4):
                weight = kernels[4 * tile + lane][tap // 3][tap % 3]
                word |= int8_byte(weight) << (32 * half + 8 * lane)
        words.append(word)
    return words


def dw_result_words(outputs):
    count = len(outputs)
    words = []
    for period in range(2, count + 6):
        for phase in range(TILES):
            lanes = []
            for lane in range(4):
                tile = (phase + 2 * lane) % TILES
                output = period - exit_lag(tile, lane)
                if 0 <= output < count:
                    lanes.append(outputs[output][4 * tile + lane])
                else:
                    lanes.append(0)
            words.append(pack_lanes(lanes))
    return words


def dw_layer(image, kernels):
    height = len(image)
    width = len(image[0])
    if not dw_shape_valid(height, width):
        raise ValueError("depthwise shape out of range: H %d, W %d" % (height, width))
    if any(len(pixels) != width for pixels in image):
        raise ValueError("image rows differ in width")
    if len(kernels) != CHANNELS:
        raise ValueError("expected %d kernels" % CHANNELS)
    results = dw_result_words(dw_outputs(image, kernels))
    return DepthwiseLayer(dw_beats(image), dw_tap_words(kernels), results)
