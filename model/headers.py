from cabac import BitWriter
from descriptor import SLICE_I, SLICE_P, SLICE_B

NAL_TRAIL_R = 1
NAL_IDR_W_RADL = 19
NAL_VPS = 32
NAL_SPS = 33
NAL_PPS = 34
NAL_AUD = 35
NAL_SEI_PREFIX = 39

LOG2_POC_LSB = 8


def nal_header(kind):
    return bytes(((kind << 1) & 0x7E, 1))


def level_idc(width, height):
    # smallest level for the picture
    for idc, max_luma_ps in ((93, 983040), (120, 2228224), (150, 8912896), (180, 35651584)):
        if width * height <= max_luma_ps and max(width, height) ** 2 <= 8 * max_luma_ps:
            return idc
    raise ValueError('picture larger than level 6')


def profile_tier_level(w, level=93):
    w.put(0, 2)
    w.put(0, 1)
    w.put(1, 5)
    w.put(0x60000000, 32)
    w.put(1, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(1, 1)
    w.put(0, 44)
    w.put(level, 8)


def vps(level=93):
    w = BitWriter()
    w.put(0, 4)
    w.put(1, 1)
    w.put(1, 1)
    w.put(0, 6)
    w.put(0, 3)
    w.put(1, 1)
    w.put(0xFFFF, 16)
    profile_tier_level(w, level)
    w.put(1, 1)
    w.ue(3)
    w.ue(0)
    w.ue(0)
    w.put(0, 6)
    w.ue(0)
    w.put(0, 1)
    w.put(0, 1)
    w.trailing()
    return nal_header(NAL_VPS) + w.to_bytes()


def sps(p):
    w = BitWriter()
    w.put(0, 4)
    w.put(0, 3)
    w.put(1, 1)
    profile_tier_level(w, level_idc(p.width, p.height))
    w.ue(0)
    w.ue(1)
    w.ue(p.width)
    w.ue(p.height)
    w.put(0, 1)
    w.ue(0)
    w.ue(0)
    w.ue(LOG2_POC_LSB - 4)
    w.put(1, 1)
    w.ue(3)
    w.ue(0)
    w.ue(0)
    w.ue(p.log2_min_cb - 3)
    w.ue(6 - p.log2_min_cb)
    w.ue(p.log2_min_tb - 2)
    w.ue(p.log2_max_tb - p.log2_min_tb)
    w.ue(p.depth_inter)
    w.ue(p.depth_intra)
    w.put(0, 1)
    w.put(p.amp, 1)
    w.put(p.sao, 1)
    w.put(0, 1)
    # one short-term set: the previous picture
    w.ue(1)
    w.ue(1)
    w.ue(0)
    w.ue(0)
    w.put(1, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.trailing()
    return nal_header(NAL_SPS) + w.to_bytes()


def pps(p, pps_id, sign_hiding):
    w = BitWriter()
    w.ue(pps_id)
    w.ue(0)
    w.put(1, 1)
    w.put(0, 1)
    w.put(0, 3)
    w.put(sign_hiding, 1)
    w.put(1, 1)
    w.ue(0)
    w.ue(0)
    w.se(0)
    w.put(0, 1)
    w.put(p.transform_skip, 1)
    w.put(p.cu_qp_delta_enabled, 1)
    if p.cu_qp_delta_enabled:
        w.ue(p.diff_cu_qp_delta_depth)
    w.se(p.pps_cb_qp_offset)
    w.se(p.pps_cr_qp_offset)
    w.put(1, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(p.transquant_bypass, 1)
    w.put(0, 1)
    w.put(p.wpp, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.put(0, 1)
    w.ue(0)
    w.put(0, 1)
    w.put(0, 1)
    w.trailing()
    return nal_header(NAL_PPS) + w.to_bytes()


def aud(slice_type):
    w = BitWriter()
    w.put({SLICE_I: 0, SLICE_P: 1, SLICE_B: 2}[slice_type], 3)
    w.trailing()
    return nal_header(NAL_AUD) + w.to_bytes()


def slice_header(p, desc, nal_kind, pps_id, poc, entry_points=()):
    w = BitWriter()
    first = int(desc.address == 0)
    w.put(first, 1)
    if 16 <= nal_kind <= 23:
        w.put(0, 1)
    w.ue(pps_id)
    if not first:
        w.put(desc.dependent, 1)
        ctbs = desc.width_ctbs * desc.height_ctbs
        w.put(desc.address, max(1, (ctbs - 1).bit_length()))
    if not desc.dependent:
        w.ue(desc.slice_type)
        if nal_kind != NAL_IDR_W_RADL:
            w.put(poc % (1 << LOG2_POC_LSB), LOG2_POC_LSB)
            w.put(1, 1)
        if p.sao:
            w.put(desc.sao_luma, 1)
            w.put(desc.sao_chroma, 1)
        if desc.slice_type != SLICE_I:
            w.put(1, 1)
            w.ue(desc.num_ref_l0_minus1)
            if desc.slice_type == SLICE_B:
                w.ue(desc.num_ref_l1_minus1)
                w.put(desc.mvd_l1_zero, 1)
            w.put(desc.cabac_init_flag, 1)
            w.ue(5 - desc.max_merge_cand)
        w.se(desc.slice_qp - 26)
        w.se(desc.slice_cb_qp_offset)
        w.se(desc.slice_cr_qp_offset)
    if p.wpp:
        w.ue(len(entry_points))
        if entry_points:
            length = max(max(entry_points) - 1, 1).bit_length()
            w.ue(length - 1)
            for offset in entry_points:
                w.put(offset - 1, length)
    w.trailing()
    return nal_header(nal_kind) + w.to_bytes()
