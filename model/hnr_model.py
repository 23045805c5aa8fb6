# ----------------------------------------------------------------------------
# hnr_model.py    Bit-exact reference model of Hazelton-NR
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Stream and packet constants
# ----------------------------------------------------------------------------

BLOCK_ID = 0x4E

FIELD_WIDTH = 0x01
FIELD_HEIGHT = 0x02
FIELD_STRENGTH = 0x03
FIELD_CORING = 0x04
FIELD_NOISE = 0x10
FIELD_WEIGHT = 0x20

# Largest stripe width: 512 in releases 1.0 to 4.0, 1040 from revision E.
# The reset width stays 512 in every release.
WIDTH_MIN = 16
WIDTH_MAX = 1040
WIDTH_MAX_RELEASE = 512
WIDTH_RESET = 512
HEIGHT_MIN = 2
HEIGHT_MAX = 16382

BINOMIAL = (1, 4, 6, 4, 1)


class Config:
    """Configuration registers as they stand after reset."""

    def __init__(self):
        self.width = WIDTH_RESET
        self.height = 1024
        self.strength = 0
        self.coring = 0
        self.noise = np.zeros((4, 16), dtype=np.int64)
        self.weight = np.zeros((2, 64), dtype=np.int64)

    def copy(self):
        other = Config()
        other.width = self.width
        other.height = self.height
        other.strength = self.strength
        other.coring = self.coring
        other.noise = self.noise.copy()
        other.weight = self.weight.copy()
        return other


def legal_width(value, width_max=WIDTH_MAX):
    value = min(value, width_max)
    value = value & ~3
    return max(value, WIDTH_MIN)


def legal_height(value):
    value = min(value, HEIGHT_MAX)
    value = value & ~1
    return max(value, HEIGHT_MIN)


def legal_strength(value):
    return min(value & 0x1F, 16)


def legal_coring(value):
    return value & 0x1F


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def offsets(search_w, search_h):
    """Candidate offsets in lane order, zero offset excluded."""
    result = []
    for dy in range(-(search_h // 2), search_h // 2 + 1):
        for dx in range(-(search_w // 2), search_w // 2 + 1):
            if dy == 0 and dx == 0:
                continue
            result.append((dy, dx))
    return result


def padded(image, margin):
    return np.pad(image, margin, mode="edge")


def reduce_level(g0):
    """5-tap binomial filter at even rows and columns, edge replicated."""
    h, w = g0.shape
    hc = (h + 1) // 2
    wc = (w + 1) // 2
    p = padded(g0, 2)
    total = np.zeros((hc, wc), dtype=np.int64)
    for i, bi in enumerate(BINOMIAL):
        for j, bj in enumerate(BINOMIAL):
            total += bi * bj * p[i:i + 2 * hc:2, j:j + 2 * wc:2]
    return (total + 128) >> 8


def noise_index(patch_sum):
    """Bits 11:8 of the patch mean, mean = round half up of sum / 9."""
    mean = (2 * patch_sum + 9) // 18
    return mean >> 8


def nlm_level(g, noise_row, weight_row, strength, search_w, search_h):
    """Non-local means of one level of one plane, with strength blend."""
    h, w = g.shape
    margin = 1 + max(search_w // 2, search_h // 2)
    p = padded(g, margin)

    def shifted(dy, dx):
        return p[margin + dy:margin + dy + h, margin + dx:margin + dx + w]

    patch_sum = np.zeros((h, w), dtype=np.int64)
    for ky in (-1, 0, 1):
        for kx in (-1, 0, 1):
            patch_sum += shifted(ky, kx)
    scale = noise_row[noise_index(patch_sum)]

    center = shifted(0, 0)
    weight_total = np.full((h, w), weight_row[0], dtype=np.int64)
    pixel_total = weight_row[0] * center
    for dy, dx in offsets(search_w, search_h):
        ssd = np.zeros((h, w), dtype=np.int64)
        for ky in (-1, 0, 1):
            for kx in (-1, 0, 1):
                diff = shifted(ky, kx) - shifted(dy + ky, dx + kx)
                ssd += diff * diff
        distance = (ssd * scale + (1 << 23)) >> 24
        distance = np.minimum(distance, 63)
        weight = weight_row[distance]
        weight_total += weight
        pixel_total += weight * shifted(dy, dx)

    safe_total = np.maximum(weight_total, 1)
    average = (2 * pixel_total + weight_total) // (2 * safe_total)
    average = np.where(weight_total == 0, center, average)
    average = np.clip(average, 0, 4095)

    blended = center + ((strength * (average - center) + 8) >> 4)
    return np.clip(blended, 0, 4095)


def expand(correction, h, w):
    """Linear interpolation of the coarse grid onto the fine grid."""
    hc, wc = correction.shape
    rows = np.arange(h)
    cols = np.arange(w)
    r0 = rows >> 1
    r1 = np.minimum((rows + 1) >> 1, hc - 1)
    c0 = cols >> 1
    c1 = np.minimum((cols + 1) >> 1, wc - 1)
    total = (correction[r0][:, c0] + correction[r0][:, c1]
             + correction[r1][:, c0] + correction[r1][:, c1])
    return (total + 2) >> 2


def coarse_correction(g0, index, cfg, search_w, search_h):
    """Coarse correction D = N1' - G1 of one plane, before coring."""
    g1 = reduce_level(g0)
    coarse = nlm_level(g1, cfg.noise[index], cfg.weight[1], cfg.strength,
                       search_w, search_h)
    return coarse - g1


def core(correction, threshold):
    """Corrections from -t to t are replaced by 0."""
    return np.where(np.abs(correction) <= threshold, 0, correction)


def denoise_plane(plane, index, cfg, search_w, search_h):
    g0 = plane.astype(np.int64)
    fine = nlm_level(g0, cfg.noise[index], cfg.weight[0], cfg.strength,
                     search_w, search_h)
    correction = core(coarse_correction(g0, index, cfg, search_w, search_h),
                      cfg.coring)
    h, w = g0.shape
    return np.clip(fine + expand(correction, h, w), 0, 4095)


def denoise_frame(raw, cfg, search_w=5, search_h=1):
    """Denoise a raw frame of whole rows, width a multiple of 4."""
    raw = np.asarray(raw, dtype=np.int64)
    out = raw.copy()
    for index in range(4):
        plane = raw[index >> 1::2, index & 1::2]
        if plane.shape[0] == 0:
            continue
        out[index >> 1::2, index & 1::2] = denoise_plane(
            plane, index, cfg, search_w, search_h)
    return out


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def word(data, sof=0, eol=0, pkt=0):
    return (pkt << 18) | (sof << 17) | (eol << 16) | (data & 0xFFFF)


def fields(value):
    return value & 0xFFFF, (value >> 17) & 1, (value >> 16) & 1, (value >> 18) & 1


def apply_packet(cfg, words, width_max=WIDTH_MAX):
    header = words[0] & 0xFFFF
    payload = [w & 0xFFFF for w in words[1:]]
    field = header & 0xFF
    if not payload:
        return
    if field == FIELD_WIDTH:
        cfg.width = legal_width(payload[0], width_max)
    elif field == FIELD_HEIGHT:
        cfg.height = legal_height(payload[0])
    elif field == FIELD_STRENGTH:
        cfg.strength = legal_strength(payload[0])
    elif field == FIELD_CORING:
        cfg.coring = legal_coring(payload[0])
    elif FIELD_NOISE <= field < FIELD_NOISE + 4:
        for k, value in enumerate(payload[:16]):
            cfg.noise[field - FIELD_NOISE, k] = value
    elif FIELD_WEIGHT <= field < FIELD_WEIGHT + 2:
        for k, value in enumerate(payload[:64]):
            cfg.weight[field - FIELD_WEIGHT, k] = value & 0xFF


def complete_row(row, width):
    """An incomplete row is filled by repeating the last sample of each plane."""
    row = list(row)
    while len(row) < width:
        row.append(row[-2] if len(row) >= 2 else row[-1])
    return row


def emit_frame(rows, cfg, search_w, search_h, frames):
    width = cfg.width
    count = len(rows)
    raw = np.array(rows, dtype=np.int64)
    if count % 2:
        raw = np.vstack([raw, raw[-2:-1] if count >= 2 else raw[-1:]])
    if frames is not None:
        frames.append((raw, cfg))
    out = denoise_frame(raw, cfg, search_w, search_h)[:count]
    result = []
    for r in range(count):
        for c in range(width):
            result.append(word(int(out[r, c]), sof=int(r == 0 and c == 0),
                               eol=int(c == width - 1)))
    return result


def run_stream(words, search_w=5, search_h=1, cfg=None, frames=None,
               width_max=WIDTH_MAX):
    """Output words for a list of input words, in the order the block sends them.

    Returns the output words and the configuration left at the end. A frame
    or packet still open at the end of the list gives no output. A list
    given as frames collects the raw samples and configuration of every
    frame that is output, odd row counts already extended. WIDTH values
    are limited to width_max.
    """
    cfg = Config() if cfg is None else cfg
    out = []
    state = "between"
    packet = []
    frame = []
    row = []
    frame_cfg = None
    discard = False
    index = 0
    while index < len(words):
        data, sof, eol, pkt = fields(words[index])

        # Packet in flight
        if state == "packet":
            if not pkt:
                _close_packet(packet, cfg, out, width_max)
                state = "between"
                continue
            packet.append(words[index])
            if eol:
                _close_packet(packet, cfg, out, width_max)
                state = "between"
            index += 1
            continue

        # Frame in flight
        if state == "frame":
            if pkt or sof:
                if row:
                    frame.append(complete_row(row, frame_cfg.width))
                out += emit_frame(frame, frame_cfg, search_w, search_h, frames)
                state = "between"
                continue
            if discard:
                discard = not eol
                index += 1
                continue
            row.append(data & 0xFFF)
            if eol or len(row) == frame_cfg.width:
                discard = not eol
                frame.append(complete_row(row, frame_cfg.width))
                row = []
            if len(frame) == frame_cfg.height:
                out += emit_frame(frame, frame_cfg, search_w, search_h, frames)
                state = "between"
            index += 1
            continue

        # Between frames
        if pkt:
            packet = [words[index]]
            state = "packet"
            if eol:
                _close_packet(packet, cfg, out, width_max)
                state = "between"
        elif sof:
            frame = []
            row = []
            discard = False
            frame_cfg = cfg.copy()
            state = "frame"
            words = words[:index] + [words[index] & ~(1 << 17)] + words[index + 1:]
            continue
        index += 1

    return out, cfg


def _close_packet(packet, cfg, out, width_max):
    header = packet[0] & 0xFFFF
    if (header >> 8) == BLOCK_ID:
        apply_packet(cfg, packet, width_max)
    else:
        out += packet
