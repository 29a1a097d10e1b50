import random

import headers
from cabac import ArithEncoder
from descriptor import Descriptor, SLICE_I, SLICE_P
from policy import Policy
from stream import insert_emulation
from syntax import SliceCoder, ProgramState


class Program:

    def __init__(self, index, width, height, qp=30, qp_out=36, log2_min_cb=3, log2_min_tb=2,
                 log2_max_tb=5, depth_inter=2, depth_intra=1, amp=1, sao=1, sign_hiding=1,
                 cu_qp_delta_enabled=1, diff_cu_qp_delta_depth=1, transform_skip=1,
                 transquant_bypass=1, wpp=0, pps_cb_qp_offset=0, pps_cr_qp_offset=0,
                 knobs=None, seed=0):
        self.index = index
        self.width = width
        self.height = height
        self.qp = qp
        self.qp_out = qp_out
        self.log2_min_cb = log2_min_cb
        self.log2_min_tb = log2_min_tb
        self.log2_max_tb = log2_max_tb
        self.depth_inter = depth_inter
        self.depth_intra = depth_intra
        self.amp = amp
        self.sao = sao
        self.sign_hiding = sign_hiding
        self.cu_qp_delta_enabled = cu_qp_delta_enabled
        self.diff_cu_qp_delta_depth = diff_cu_qp_delta_depth
        self.transform_skip = transform_skip
        self.transquant_bypass = transquant_bypass
        self.wpp = wpp
        self.pps_cb_qp_offset = pps_cb_qp_offset
        self.pps_cr_qp_offset = pps_cr_qp_offset
        self.rng = random.Random(seed * 7919 + index)
        self.policy = Policy(self.rng, knobs)
        self.state = ProgramState()
        self.pps_list = {0: sign_hiding}
        self.picture = -1
        self.poc = 0
        self.slice_fields = {}
        self.width_ctbs = (width + 63) >> 6
        self.height_ctbs = (height + 63) >> 6
        self.steps = 0

    def parameter_sets(self):
        units = [headers.vps(headers.level_idc(self.width, self.height)), headers.sps(self)]
        for pps_id, sign_hiding in sorted(self.pps_list.items()):
            units.append(headers.pps(self, pps_id, sign_hiding))
        return units

    def start_picture(self, pps_id=0):
        self.picture += 1
        self.poc = self.picture
        self.pps_id = pps_id
        self.nal_kind = headers.NAL_IDR_W_RADL if self.picture == 0 else headers.NAL_TRAIL_R

    def descriptor(self, address, dependent, slice_type=None, pass_through=0, **slice_values):
        if not dependent:
            fields = dict(slice_type=slice_type, slice_qp=self.qp, slice_cb_qp_offset=0,
                          slice_cr_qp_offset=0, sao_luma=self.sao, sao_chroma=self.sao,
                          cabac_init_flag=0, max_merge_cand=5, num_ref_l0_minus1=1,
                          num_ref_l1_minus1=1, mvd_l1_zero=0)
            fields.update(slice_values)
            if fields['slice_type'] == SLICE_I:
                fields.update(max_merge_cand=0, num_ref_l0_minus1=0, num_ref_l1_minus1=0,
                              cabac_init_flag=0, mvd_l1_zero=0)
            elif fields['slice_type'] == SLICE_P:
                fields.update(num_ref_l1_minus1=0, mvd_l1_zero=0)
            if not self.sao:
                fields.update(sao_luma=0, sao_chroma=0)
            self.slice_fields = fields
        return Descriptor(
            program=self.index, pass_through=pass_through, dependent=dependent, address=address,
            width=self.width, height=self.height, log2_min_cb_minus3=self.log2_min_cb - 3,
            log2_min_tb_minus2=self.log2_min_tb - 2, log2_max_tb_minus2=self.log2_max_tb - 2,
            depth_inter=self.depth_inter, depth_intra=self.depth_intra, amp=self.amp,
            sign_hiding=self.pps_list[self.pps_id], cu_qp_delta_enabled=self.cu_qp_delta_enabled,
            diff_cu_qp_delta_depth=self.diff_cu_qp_delta_depth if self.cu_qp_delta_enabled else 0,
            transform_skip=self.transform_skip, transquant_bypass=self.transquant_bypass,
            wpp=self.wpp, pps_cb_qp_offset=self.pps_cb_qp_offset,
            pps_cr_qp_offset=self.pps_cr_qp_offset, **self.slice_fields)

    def segment(self, address, count, dependent=False, slice_type=None, pass_through=0, hooks=(),
                knobs=None, **slice_values):
        desc = self.descriptor(address, int(dependent), slice_type, pass_through, **slice_values)
        policy = self.policy
        policy.end_addr = address + count - 1
        saved_knobs = dict(policy.knobs)
        policy.knobs.update(knobs or {})
        policy.hooks = list(hooks)
        engine = ArithEncoder()
        entry_starts = []
        restart = engine.restart

        def marked_restart():
            restart()
            entry_starts.append(len(engine.writer.bits) // 8)

        engine.restart = marked_restart
        coder = SliceCoder(desc, self.state, engine, 'gen', policy=policy)
        ctbs = coder.code_segment()
        engine.finish()
        policy.knobs = saved_knobs
        policy.hooks = []
        self.steps += coder.steps
        data = engine.data()
        entry_points = []
        if entry_starts:
            escaped_lengths = _escaped_sizes(data, [0] + entry_starts + [len(data)])
            entry_points = escaped_lengths[:-1]
        header = headers.slice_header(self, desc, self.nal_kind, self.pps_id, self.poc, entry_points)
        desc = desc.copy(header_bytes=len(header))
        return desc, insert_emulation(header + data), ctbs


def _escaped_sizes(data, bounds):
    zeros = 0
    sizes = []
    for start, end in zip(bounds, bounds[1:]):
        size = 0
        for byte in data[start:end]:
            if zeros >= 2 and byte <= 3:
                size += 1
                zeros = 0
            size += 1
            zeros = zeros + 1 if byte == 0 else 0
        sizes.append(size)
    return sizes
