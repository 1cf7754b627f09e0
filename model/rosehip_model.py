# Rosehip-PROF reference model

WINDOW_SIZE = 96
SAMPLE_MAX = 1023
VECTOR_MIN = -(1 << 17)
VECTOR_MAX = (1 << 17) - 1
OFFSET_MIN = -32
OFFSET_MAX = 31
CORRECTION_LIMIT = 8192
ADMISSION_LIMIT = 46
REGION_SIZE = 16
REGION_MARGIN = 5

# 6-tap affine luma filter, ITU-T H.266 table for 4x4 affine luma blocks
FILTER = (
    (0, 0, 64, 0, 0, 0),
    (1, -3, 63, 4, -2, 1),
    (1, -5, 62, 8, -3, 1),
    (2, -8, 60, 13, -4, 1),
    (3, -10, 58, 17, -5, 1),
    (3, -11, 52, 26, -8, 2),
    (2, -9, 47, 31, -10, 3),
    (3, -11, 45, 34, -10, 3),
    (3, -11, 40, 40, -11, 3),
    (3, -10, 34, 45, -11, 3),
    (3, -10, 31, 47, -9, 2),
    (2, -8, 26, 52, -11, 3),
    (1, -5, 17, 58, -10, 3),
    (1, -4, 13, 60, -8, 2),
    (1, -3, 8, 62, -5, 1),
    (1, -2, 4, 63, -3, 1),
)

HADAMARD = (
    (1, 1, 1, 1),
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)

SIZE_CODES = {8: 0, 16: 1, 32: 2}


def clip(low, high, value):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    """H.266 motion vector rounding: halves round toward zero."""
    return (value + (1 << (shift - 1)) - (1 if value >= 0 else 0)) >> shift


# CU geometry

def size_from_code(code):
    return 8 << min(code & 3, 2)


def geometry_from_register(value):
    return {
        "width": size_from_code(value & 3),
        "height": size_from_code((value >> 2) & 3),
        "origin_x": (value >> 8) & 0x7F,
        "origin_y": (value >> 16) & 0x7F,
        "width_code": value & 3,
        "height_code": (value >> 2) & 3,
    }


def geometry_register(geom):
    """GEOMETRY register value. A geom may carry width_code or height_code 3."""
    width_code = geom.get("width_code", SIZE_CODES[geom["width"]])
    height_code = geom.get("height_code", SIZE_CODES[geom["height"]])
    if size_from_code(width_code) != geom["width"] or size_from_code(height_code) != geom["height"]:
        raise ValueError("size code does not match the CU size")
    if not (0 <= geom["origin_x"] <= 127 and 0 <= geom["origin_y"] <= 127):
        raise ValueError("origin out of the 7-bit range")
    return width_code | height_code << 2 | geom["origin_x"] << 8 | geom["origin_y"] << 16


def cu_shape(geom):
    width, height = geom["width"], geom["height"]
    if width not in SIZE_CODES or height not in SIZE_CODES:
        raise ValueError("CU width and height must be 8, 16 or 32")
    return width, height


def subblock_count(geom):
    width, height = cu_shape(geom)
    return (width // 4) * (height // 4)


def corner_subblocks(geom):
    width, height = cu_shape(geom)
    last_x, last_y = width // 4 - 1, height // 4 - 1
    return ((0, 0), (last_x, 0), (0, last_y), (last_x, last_y))


# Affine motion

def check_vector(vector):
    for component in vector:
        if not VECTOR_MIN <= component <= VECTOR_MAX:
            raise ValueError("vector component %d outside 18 bits" % component)


def affine_parameters(cand, geom):
    width, height = cu_shape(geom)
    log2_width = width.bit_length() - 1
    log2_height = height.bit_length() - 1
    mv0, mv1, mv2 = cand["mv0"], cand["mv1"], cand.get("mv2", (0, 0))
    check_vector(mv0)
    check_vector(mv1)
    if cand["six"]:
        check_vector(mv2)

    parameters = {
        "mvScaleHor": mv0[0] << 7,
        "mvScaleVer": mv0[1] << 7,
        "dHorX": (mv1[0] - mv0[0]) << (7 - log2_width),
        "dVerX": (mv1[1] - mv0[1]) << (7 - log2_width),
    }
    if cand["six"]:
        parameters["dHorY"] = (mv2[0] - mv0[0]) << (7 - log2_height)
        parameters["dVerY"] = (mv2[1] - mv0[1]) << (7 - log2_height)
    else:
        parameters["dHorY"] = -parameters["dVerX"]
        parameters["dVerY"] = parameters["dHorX"]
    return parameters


def subblock_vector(cand, geom, xsb, ysb, parameters=None):
    """Return (mvx, mvy, rx, ry): the clipped vector and the rounded unclipped one."""
    if parameters is None:
        parameters = affine_parameters(cand, geom)
    x_pos = 2 + 4 * xsb
    y_pos = 2 + 4 * ysb
    ux = parameters["mvScaleHor"] + parameters["dHorX"] * x_pos + parameters["dHorY"] * y_pos
    uy = parameters["mvScaleVer"] + parameters["dVerX"] * x_pos + parameters["dVerY"] * y_pos
    rx = round_shift(ux, 7)
    ry = round_shift(uy, 7)
    return clip(VECTOR_MIN, VECTOR_MAX, rx), clip(VECTOR_MIN, VECTOR_MAX, ry), rx, ry


def offsets(cand, geom, parameters=None):
    """Return (dmx, dmy), each indexed [y][x]."""
    if parameters is None:
        parameters = affine_parameters(cand, geom)
    d_hor_x, d_ver_x = parameters["dHorX"], parameters["dVerX"]
    d_hor_y, d_ver_y = parameters["dHorY"], parameters["dVerY"]
    pos_offset_x = 6 * d_hor_x + 6 * d_hor_y
    pos_offset_y = 6 * d_ver_x + 6 * d_ver_y
    dmx = [[0] * 4 for _ in range(4)]
    dmy = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            raw_x = x * (d_hor_x << 2) + y * (d_hor_y << 2) - pos_offset_x
            raw_y = x * (d_ver_x << 2) + y * (d_ver_y << 2) - pos_offset_y
            dmx[y][x] = clip(OFFSET_MIN, OFFSET_MAX, round_shift(raw_x, 8))
            dmy[y][x] = clip(OFFSET_MIN, OFFSET_MAX, round_shift(raw_y, 8))
    return dmx, dmy


# Prediction

def ref(window, x, y):
    return window[clip(0, WINDOW_SIZE - 1, y)][clip(0, WINDOW_SIZE - 1, x)]


def subblock_position(geom, xsb, ysb, mvx, mvy):
    """Return (xInt, yInt, xFrac, yFrac) of a subblock."""
    x_int = geom["origin_x"] + 4 * xsb + (mvx >> 4)
    y_int = geom["origin_y"] + 4 * ysb + (mvy >> 4)
    return x_int, y_int, mvx & 15, mvy & 15


def predict_subblock(window, geom, cand, xsb, ysb, detail=False, parameters=None, offset_table=None):
    """Return pred[4][4], or (pred, intermediates) when detail is set.

    The intermediates are indexed [row][column]: h has rows j = -2..6 at
    index j + 2, and P has the border at index 0 and 5 (corners None).
    """
    if parameters is None:
        parameters = affine_parameters(cand, geom)
    if offset_table is None:
        offset_table = offsets(cand, geom, parameters)
    dmx, dmy = offset_table
    mvx, mvy, rx, ry = subblock_vector(cand, geom, xsb, ysb, parameters)
    x_int, y_int, x_frac, y_frac = subblock_position(geom, xsb, ysb, mvx, mvy)

    # horizontal pass, rows -2..6
    taps_x = FILTER[x_frac]
    h = []
    for j in range(-2, 7):
        row = []
        for x in range(4):
            total = 0
            for i in range(6):
                total += taps_x[i] * ref(window, x_int + x - 2 + i, y_int + j)
            row.append(total >> 2)
        h.append(row)

    # vertical pass into the bordered block
    taps_y = FILTER[y_frac]
    P = [[None] * 6 for _ in range(6)]
    for y in range(4):
        for x in range(4):
            total = 0
            for i in range(6):
                total += taps_y[i] * h[y + i][x]
            P[y + 1][x + 1] = total >> 6

    # integer border at the rounded position
    border_x = x_int + (x_frac >> 3)
    border_y = y_int + (y_frac >> 3)
    for k in range(4):
        P[k + 1][0] = ref(window, border_x - 1, border_y + k) << 4
        P[k + 1][5] = ref(window, border_x + 4, border_y + k) << 4
        P[0][k + 1] = ref(window, border_x + k, border_y - 1) << 4
        P[5][k + 1] = ref(window, border_x + k, border_y + 4) << 4

    # gradients, correction, final sample
    gx = [[0] * 4 for _ in range(4)]
    gy = [[0] * 4 for _ in range(4)]
    correction_raw = [[0] * 4 for _ in range(4)]
    correction = [[0] * 4 for _ in range(4)]
    pred_raw = [[0] * 4 for _ in range(4)]
    pred = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            gx[y][x] = (P[y + 1][x + 2] >> 6) - (P[y + 1][x] >> 6)
            gy[y][x] = (P[y + 2][x + 1] >> 6) - (P[y][x + 1] >> 6)
            correction_raw[y][x] = gx[y][x] * dmx[y][x] + gy[y][x] * dmy[y][x]
            correction[y][x] = clip(-CORRECTION_LIMIT, CORRECTION_LIMIT - 1, correction_raw[y][x])
            pred_raw[y][x] = (P[y + 1][x + 1] + correction[y][x] + 8) >> 4
            pred[y][x] = clip(0, SAMPLE_MAX, pred_raw[y][x])

    if not detail:
        return pred
    return pred, {
        "mvx": mvx, "mvy": mvy, "rx": rx, "ry": ry,
        "xInt": x_int, "yInt": y_int, "xFrac": x_frac, "yFrac": y_frac,
        "h": h, "P": P, "gx": gx, "gy": gy, "dmx": dmx, "dmy": dmy,
        "dI_raw": correction_raw, "dI": correction,
        "pred_raw": pred_raw, "pred": pred,
    }


# SATD and cost

def satd4x4(orig4x4, pred4x4):
    difference = [[orig4x4[y][x] - pred4x4[y][x] for x in range(4)] for y in range(4)]
    rows = [[sum(HADAMARD[u][y] * difference[y][x] for y in range(4)) for x in range(4)] for u in range(4)]
    total = 0
    for u in range(4):
        for v in range(4):
            total += abs(sum(rows[u][x] * HADAMARD[x][v] for x in range(4)))
    return (total + 1) >> 1


def original_subblock(original, xsb, ysb):
    return [[original[4 * ysb + y][4 * xsb + x] for x in range(4)] for y in range(4)]


def candidate_cost(window, original, geom, cand):
    width, height = cu_shape(geom)
    parameters = affine_parameters(cand, geom)
    offset_table = offsets(cand, geom, parameters)
    cost = 0
    for ysb in range(height // 4):
        for xsb in range(width // 4):
            pred = predict_subblock(window, geom, cand, xsb, ysb, parameters=parameters, offset_table=offset_table)
            cost += satd4x4(original_subblock(original, xsb, ysb), pred)
    return cost


def predict_cu(window, geom, cand):
    """Return the W x H prediction, indexed [y][x]."""
    width, height = cu_shape(geom)
    parameters = affine_parameters(cand, geom)
    offset_table = offsets(cand, geom, parameters)
    block = [[0] * width for _ in range(height)]
    for ysb in range(height // 4):
        for xsb in range(width // 4):
            pred = predict_subblock(window, geom, cand, xsb, ysb, parameters=parameters, offset_table=offset_table)
            for y in range(4):
                block[4 * ysb + y][4 * xsb:4 * xsb + 4] = pred[y]
    return block


# Admission and region

def admitted(first, cand, geom):
    first_parameters = affine_parameters(first, geom)
    cand_parameters = affine_parameters(cand, geom)
    for xsb, ysb in corner_subblocks(geom):
        _, _, first_rx, first_ry = subblock_vector(first, geom, xsb, ysb, first_parameters)
        _, _, cand_rx, cand_ry = subblock_vector(cand, geom, xsb, ysb, cand_parameters)
        if abs(cand_rx - first_rx) > ADMISSION_LIMIT or abs(cand_ry - first_ry) > ADMISSION_LIMIT:
            return False
    return True


def footprint_offsets(first, cand, geom, xsb, ysb):
    """Return (ox, oy), the footprint's corner in the region (0..6 for a member)."""
    first_mvx, first_mvy, _, _ = subblock_vector(first, geom, xsb, ysb)
    mvx, mvy, _, _ = subblock_vector(cand, geom, xsb, ysb)
    return (mvx >> 4) - (first_mvx >> 4) + 3, (mvy >> 4) - (first_mvy >> 4) + 3


def region(window, geom, first, xsb, ysb):
    """Return the 16 x 16 region that the feeder broadcasts, indexed [row][column]."""
    mvx, mvy, _, _ = subblock_vector(first, geom, xsb, ysb)
    x_int, y_int, _, _ = subblock_position(geom, xsb, ysb, mvx, mvy)
    left = x_int - REGION_MARGIN
    top = y_int - REGION_MARGIN
    return [[ref(window, left + column, top + row) for column in range(REGION_SIZE)] for row in range(REGION_SIZE)]


# Groups

def form_groups(commands, enables=0xFF):
    """Split commands into groups for an idle block whose buffers are ready.

    A command is a candidate dict with buffer, last, release and the geom of
    its CU. Returns a list of (buffer, [command indices]). A trailing group
    that nothing closed is returned too, although the block would hold it.
    With every enable clear no group opens and the list is empty.
    """
    capacity = bin(enables & 0xFF).count("1")
    if capacity == 0:
        return []
    groups = []
    members = []
    buffer = None
    for index, command in enumerate(commands):
        if members:
            first = commands[members[0]]
            if command["buffer"] != buffer or not admitted(first, command, first["geom"]):
                groups.append((buffer, members))
                members = []
        if not members:
            buffer = command["buffer"]
        members.append(index)
        if command["last"] or command["release"] or len(members) == capacity:
            groups.append((buffer, members))
            members = []
    if members:
        groups.append((buffer, members))
    return groups


# Fetch beats

def fetch_beats(window, original, geom):
    """Return the load's 128-bit beats: 768 window beats, then two a subblock."""
    width, height = cu_shape(geom)
    beats = []
    for n in range(WINDOW_SIZE * 8):
        row, group = divmod(n, 8)
        beat = 0
        for k in range(12):
            beat |= (window[row][12 * group + k] & 0x3FF) << (10 * k)
        beats.append(beat)
    for ysb in range(height // 4):
        for xsb in range(width // 4):
            for half in range(2):
                beat = 0
                for y in range(2):
                    for x in range(4):
                        sample = original[4 * ysb + 2 * half + y][4 * xsb + x]
                        beat |= (sample & 0x3FF) << (10 * (4 * y + x))
                beats.append(beat)
    return beats
