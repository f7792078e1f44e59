import os
import struct
import subprocess
import sys

import pyarrow
import pyarrow.ipc
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arrow_ipc  # noqa: E402
from arrow_ipc import Field, Stream  # noqa: E402
import generate_cases  # noqa: E402
import ipcd_model as model  # noqa: E402

CASES = generate_cases.build_cases()
RECORD_DIGITS = {"apb": 11, "in": 40, "wr": 164, "desc": 32, "dict": 25, "regs": 11}


def region_writes(region, base, size=0x10000, offset=0):
    return [
        (model.region_address(region, "base_low"), base & 0xFFFFFFC0),
        (model.region_address(region, "base_high"), base >> 32),
        (model.region_address(region, "size"), size),
        (model.region_address(region, "offset"), offset),
    ]


def expected_batches(stream):
    dictionaries = {}
    batches = []
    for kind, content in stream.messages:
        if kind == "dictionary":
            dictionary_id, values, delta = content
            dictionaries[dictionary_id] = (dictionaries.get(dictionary_id, []) if delta else []) + values
        elif kind == "record_batch":
            columns = []
            for field, values in zip(stream.fields, content):
                if field.dictionary is not None:
                    lookup = dictionaries[field.dictionary]
                    values = [None if value is None else lookup[value] for value in values]
                columns.append(values)
            batches.append(columns)
    return batches


def readable_streams():
    streams = []
    for case in CASES:
        for number, stream in enumerate(case.streams):
            if isinstance(stream, Stream) and stream.well_formed:
                streams.append(pytest.param(stream, id="%s-%d" % (case.name, number)))
    return streams


# streams against pyarrow

@pytest.mark.parametrize("stream", readable_streams())
def test_stream_reads_back(stream):
    reader = pyarrow.ipc.open_stream(stream.data)
    assert reader.schema.names == [field.name for field in stream.fields]
    read = [[column.to_pylist() for column in batch.columns] for batch in reader]
    assert read == expected_batches(stream)


def test_every_case_has_a_readable_stream():
    for case in CASES:
        assert any(isinstance(s, Stream) and s.well_formed for s in case.streams), case.name


# region images against pyarrow

def region_image(block):
    memory = {}
    for beat in block.writes:
        for byte in range(model.LINE_BYTES):
            if beat.strobe >> byte & 1:
                memory[beat.address + byte] = beat.data[byte]
    return memory


def check_region_image(streams, apb_writes, block):
    cursor = list(model.Ipcd(apb_writes).region_offset)
    memory = region_image(block)
    used = set()
    batches = [batch for data in streams for batch in pyarrow.ipc.open_stream(data)]
    for batch in batches:
        buffers = []
        for column in batch.columns:
            buffers += [b"" if buffer is None else buffer.to_pybytes() for buffer in column.buffers()]
        for region, expected in enumerate(buffers):
            if not expected:
                continue
            address = block.region_base[region] + cursor[region] * model.LINE_BYTES
            written = bytes(memory[address + byte] for byte in range(len(expected)))
            assert written == expected, "region %d" % region
            used.update(range(address, address + len(expected)))
            cursor[region] += model.lines_of(len(expected))
    assert used == set(memory)
    assert cursor == block.region_offset


@pytest.mark.parametrize("case", [case for case in CASES if case.name != "errors"],
                         ids=lambda case: case.name)
def test_region_image_matches_pyarrow(case):
    # a raw stream of unsupported or cut messages writes only lines that the next batch of the same regions
    # writes over, and a stream with a rejected batch is left out
    kept = [stream for stream in case.streams if not isinstance(stream, Stream) or stream.well_formed]
    block = model.Ipcd(case.apb)
    block.run([stream.data if isinstance(stream, Stream) else stream for stream in kept])
    streams = [stream.data for stream in kept if isinstance(stream, Stream)]
    check_region_image(streams, case.apb, block)
    cut_batches = [entry for entry in block.log if entry[1:] == ("record_batch", model.STREAM_LOST)]
    assert [d.error for d in block.descriptors if d.error] == [model.STREAM_LOST] * len(cut_batches)


def test_pyarrow_writer_stream():
    schema = pyarrow.schema([("count", pyarrow.int32()), ("name", pyarrow.string()),
                             ("kind", pyarrow.dictionary(pyarrow.int32(), pyarrow.string()))])
    first = pyarrow.record_batch([
        pyarrow.array([1, None, 3], pyarrow.int32()),
        pyarrow.array(["a", "bb", None]),
        pyarrow.DictionaryArray.from_arrays(pyarrow.array([0, 1, 0], pyarrow.int32()), ["x", "y"]),
    ], schema=schema)
    second = pyarrow.record_batch([
        pyarrow.array([4, 5], pyarrow.int32()),
        pyarrow.array([None, "ccc"]),
        pyarrow.DictionaryArray.from_arrays(pyarrow.array([2, 1], pyarrow.int32()), ["x", "y", "z"]),
    ], schema=schema)
    sink = pyarrow.BufferOutputStream()
    options = pyarrow.ipc.IpcWriteOptions(emit_dictionary_deltas=True)
    with pyarrow.ipc.new_stream(sink, schema, options=options) as writer:
        writer.write_batch(first)
        writer.write_batch(second)
    data = sink.getvalue().to_pybytes()

    apb = [(model.dict_values_address(0), 4 << 8), (model.dict_offsets_address(0), 4 << 8)]
    for region in range(7):
        apb += region_writes(region, 0x10_0000 * (region + 1))
    block = model.Ipcd(apb).run(data)
    check_region_image([data], apb, block)
    assert [d.length for d in block.descriptors] == [3, 2]
    assert [d.valid_vector & 1 for d in block.descriptors] == [1, 1]
    entries = [block.dictionary_read(0, 1, model.KIND_ENTRY, index) for index in range(4)]
    assert entries == [(0, 0x1_00000000), (0, 0x2_00000001), (0, 0x11_00000010), (1, 0)]
    assert block.apb_read(model.ADDRESS_DICTIONARY_BATCHES) == 2


# hand-computed results

def small_stream(rows, padding=64):
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields, padding)
    stream.schema()
    stream.record_batch([list(range(1, rows + 1))])
    stream.end()
    return stream


def test_single_line_write_and_descriptor():
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x1234_5678_9A40))
    block.run(small_stream(8).data)
    assert len(block.writes) == 1
    beat = block.writes[0]
    assert (beat.message, beat.last, beat.address) == (1, True, 0x1234_5678_9A40)
    assert beat.strobe == 2 ** 64 - 1
    assert beat.data == b"".join(struct.pack("<q", value) for value in range(1, 9))
    assert "%032x" % block.descriptors[0].value == "00000102000000000000000000000008"
    assert block.apb_read(model.region_address(1, "offset")) == 0x40


def test_burst_split_at_4k():
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0xFC0))
    block.run(small_stream(32).data)
    assert [(burst.address, burst.beats) for burst in block.bursts] == [(0xFC0, 1), (0x1000, 3)]
    assert [beat.address for beat in block.writes] == [0xFC0, 0x1000, 0x1040, 0x1080]


def test_partial_line_strobe():
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000))
    block.run(small_stream(9, padding=8).data)
    assert [beat.strobe for beat in block.writes] == [2 ** 64 - 1, 0xFF]


def dictionary_stream(*batches):
    stream = Stream([Field("word", "utf8", dictionary=2)])
    stream.schema()
    for values, delta in batches:
        stream.dictionary(2, values, delta)
    stream.end()
    return stream


def dictionary_block(*batches):
    shares = [(model.dict_values_address(2), 10 | 4 << 8), (model.dict_offsets_address(2), 20 | 2 << 8)]
    return model.Ipcd(shares).run(dictionary_stream(*batches).data)


def test_delta_rebased_to_row():
    block = dictionary_block((["ab", "cde"], False), (["fg", "h"], True))
    entries = [block.dictionary_read(2, 1, model.KIND_ENTRY, index) for index in range(5)]
    assert entries == [(0, 0x2_00000000), (0, 0x5_00000002), (0, 0x12_00000010),
                       (0, 0x13_00000012), (1, 0)]
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 0) == (0, 0x0000006564636261)
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 2) == (0, 0x0000000000686766)
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 4) == (1, 0)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (1, 0)


def test_overflowing_delta_closes_version():
    block = dictionary_block((["ab", "cde"], False), (["fg", "h"], True), (["i"], True),
                             (["j"], True))
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 3) == (0, 0x13_00000012)
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 4) == (1, 0)
    assert block.apb_read(model.ADDRESS_DICTIONARY_BATCHES) == 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 2
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == (1 << model.DICT_OVERFLOW
                                                          | 1 << model.DICT_INVALID)
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == 0x30B


def test_replacement_rejected_by_walker_is_bound():
    def misalign(descriptors, body_length):
        descriptors[2][0] += 4

    stream = Stream([Field("word", "utf8", dictionary=2)])
    stream.schema()
    stream.dictionary(2, ["ab", "cde"])
    stream.dictionary(2, ["fg"], edit_buffers=misalign)
    stream.end()
    shares = [(model.dict_values_address(2), 10 | 4 << 8), (model.dict_offsets_address(2), 20 | 2 << 8)]
    block = model.Ipcd(shares).run(stream.data)
    assert block.current_slot[2] == 0
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (1, 0)
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 1) == (0, 0x5_00000002)
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == 0x205


def misalign_values(descriptors, body_length):
    descriptors[2][0] += 4


def overrun_values(descriptors, body_length):
    descriptors[2][1] = body_length - descriptors[2][0] + 8


def drop_validity(descriptors, body_length):
    del descriptors[0]


def version_block(steps):
    # each step is a dictionary batch of id 2 followed by a record batch that shows its valid bit
    stream = Stream([Field("word", "utf8", dictionary=2)])
    stream.schema()
    for values, delta, options in steps:
        stream.dictionary(2, values, delta, **options)
        stream.record_batch([[0, None]])
    stream.end()
    shares = [(model.dict_values_address(2), 10 | 4 << 8), (model.dict_offsets_address(2), 20 | 2 << 8)]
    apb = shares + region_writes(0, 0x1_0000) + region_writes(1, 0x2_0000)
    return model.Ipcd(apb).run(stream.data)


def id_bits(block):
    return [(d.slot_vector >> 2 & 1, d.valid_vector >> 2 & 1) for d in block.descriptors]


@pytest.mark.parametrize("delta, code", [
    ((["f", "g", "h"], True, {}), model.DICT_OVERFLOW),
    ((["f"], True, dict(edit_buffers=misalign_values)), model.MISALIGNED),
    ((["f"], True, dict(edit_buffers=overrun_values)), model.OUT_OF_BOUNDS),
    ((["f", "g"], True, dict(edit_buffers=drop_validity)), model.DICT_LAYOUT),
], ids=["overflow", "misaligned", "out_of_bounds", "layout"])
def test_rejected_delta_keeps_entries_and_closes_slot(delta, code):
    block = version_block([(["ab", "cde"], False, {}), delta, (["x"], True, {}),
                           (["fg"], False, {})])
    assert [entry[1:] for entry in block.log if entry[1] == "dictionary_batch"] == [
        ("dictionary_batch", 0), ("dictionary_batch", code),
        ("dictionary_batch", model.DICT_INVALID), ("dictionary_batch", 0)]
    assert id_bits(block) == [(1, 1), (1, 0), (1, 0), (0, 1)]
    entries = [block.dictionary_read(2, 1, model.KIND_ENTRY, index) for index in range(3)]
    assert entries == [(0, 0x2_00000000), (0, 0x5_00000002), (1, 0)]
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 0) == (0, 0x0000006564636261)
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 2) == (1, 0)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (0, 0x2_00000000)
    assert block.apb_read(model.ADDRESS_DICTIONARY_BATCHES) == 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 2
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == code | 3 << 8


@pytest.mark.parametrize("options, code", [
    (dict(edit_buffers=misalign_values), model.MISALIGNED),
    (dict(edit_buffers=overrun_values), model.OUT_OF_BOUNDS),
    (dict(edit_buffers=drop_validity), model.DICT_LAYOUT),
], ids=["misaligned", "out_of_bounds", "layout"])
def test_replacement_rejected_by_walker_switches_slot(options, code):
    block = version_block([(["ab", "cde"], False, {}), (["fg", "h"], False, options),
                           (["i"], True, {}), (["jk"], False, {})])
    assert [entry[2] for entry in block.log if entry[1] == "dictionary_batch"] == [
        0, code, model.DICT_INVALID, 0]
    assert id_bits(block) == [(1, 1), (0, 0), (0, 0), (1, 1)]
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 0) == (0, 0x2_00000000)
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 0) == (0, 0x6B6A)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (1, 0)
    assert block.dictionary_read(2, 0, model.KIND_VALUE, 0) == (1, 0)


def test_replacement_rejected_by_walker_leaves_old_slot_readable():
    block = version_block([(["ab", "cde"], False, {}), (["fg"], False, dict(edit_buffers=drop_validity))])
    assert id_bits(block) == [(1, 1), (0, 0)]
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 1) == (0, 0x5_00000002)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (1, 0)


def test_dictionary_id_beyond_range_binds_nothing():
    stream = Stream([Field("word", "utf8", dictionary=2)])
    stream.schema()
    stream.dictionary(2, ["ab"])
    stream.record_batch([[0]])
    stream.dictionary(18, ["cd"])
    stream.dictionary(18, ["ef"], delta=True)
    stream.record_batch([[0]])
    stream.end()
    shares = [(model.dict_values_address(2), 10 | 4 << 8), (model.dict_offsets_address(2), 20 | 2 << 8)]
    block = model.Ipcd(shares + region_writes(0, 0x1_0000) + region_writes(1, 0x2_0000)).run(stream.data)
    assert [(d.slot_vector, d.valid_vector) for d in block.descriptors] == [(1 << 2, 1 << 2)] * 2
    assert [entry[2] for entry in block.log if entry[1] == "dictionary_batch"] == [
        0, model.DICT_ID, model.DICT_ID]
    assert block.apb_read(model.ADDRESS_REJECTED) == 2


def test_buffers_vector_beyond_metadata():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([[1, 2, 3]], well_formed=False, buffers_beyond=True)
    stream.record_batch([[4, 5]])
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    first, second = block.descriptors
    # both counts are read in one step, so neither is kept
    assert (first.error, first.length, first.node_count, first.buffer_count) == (model.WALK_RANGE, 3, 0, 0)
    assert (second.error, second.sequence) == (0, 1)
    assert [beat.message for beat in block.writes] == [2]
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.WALK_RANGE | 1 << 8


def test_body_length_field_beyond_metadata_is_lost():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([[1, 2, 3]], well_formed=False, length_beyond=True)
    stream.record_batch([[4, 5]])
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    # the body length is never read, so the batch after it is discarded with the stream
    assert block.descriptors == [] and block.writes == []
    assert block.apb_read(model.ADDRESS_MESSAGES) == 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST | 1 << model.WALK_RANGE


def test_empty_nodes_vector_ahead_of_buffers():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([list(range(8))], well_formed=False, edit_nodes=lambda nodes: nodes.clear())
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    descriptor, = block.descriptors
    assert (descriptor.error, descriptor.node_count, descriptor.buffer_count) == (0, 0, 2)
    assert [beat.address for beat in block.writes] == [0x4000]


def test_wide_case_cut_inside_last_lane():
    case = generate_cases.wide_case()
    cut = case.streams[2]
    assert isinstance(cut, bytes) and len(cut) % 8 == 4
    block = case.run()
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST | 1 << model.UNSUPPORTED
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.UNSUPPORTED
    assert [entry for entry in block.log if entry[2]] == [(0, "other", model.UNSUPPORTED),
                                                          (4, "lost", model.STREAM_LOST)]
    assert block.apb_read(model.ADDRESS_REJECTED) == 2


def test_compressed_batch_has_no_counts():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([[1, 2, 3]], well_formed=False, compression=True)
    stream.record_batch([[4, 5]])
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    first, second = block.descriptors
    assert (first.error, first.length, first.node_count, first.buffer_count) == (model.COMPRESSED, 3, 0, 0)
    assert second.error == 0
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.COMPRESSED | 1 << 8


@pytest.mark.parametrize("length", [model.METADATA_LIMIT, model.METADATA_LIMIT + 8, 2 ** 31 - 8])
def test_metadata_length_beyond_field_is_lost(length):
    good = small_stream(4).data
    schema_bytes = len(small_stream(4).parts[0])
    prefix = struct.pack("<Ii", model.CONTINUATION, length)
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000))
    block.run([good[:schema_bytes] + prefix + bytes(64), good])
    # the schema is announced, the long message is not, the next stream decodes
    assert block.apb_read(model.ADDRESS_MESSAGES) == 1 + 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 0
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 1 << 8
    assert [d.error for d in block.descriptors] == [0]


def padding_buffers(count):
    def pad(descriptors, body_length):
        descriptors += [[body_length, 0]] * (count - len(descriptors))
    return pad


def test_too_many_buffers():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([[1, 2]], well_formed=False, edit_buffers=padding_buffers(model.BUFFER_LIMIT + 1))
    stream.record_batch([[3]], well_formed=False, edit_buffers=padding_buffers(model.BUFFER_LIMIT))
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    assert [(d.error, d.buffer_count & 0xFF, d.node_count) for d in block.descriptors] == [
        (model.TOO_MANY, 0x81, 1), (0, 128, 1)]
    assert len(block.writes) == 1


def test_errors_case_vector_and_layout_faults():
    case = generate_cases.errors_case()
    block = case.run()
    outcomes = {}
    for index, kind, code in block.log:
        outcomes.setdefault(index, (kind, code))
    for code in (model.TOO_MANY, model.DICT_LAYOUT, model.WALK_RANGE):
        index = next(i for i, fate in case.expected_log.items() if fate[1] == code)
        assert outcomes[index][1] == code
        assert outcomes[index + 1] == ("record_batch", 0)
    too_many = [d for d in block.descriptors if d.error == model.TOO_MANY][-1]
    walk_range = next(d for d in block.descriptors if d.error == model.WALK_RANGE)
    assert (too_many.buffer_count & 0xFF, too_many.node_count) == (0x81, 4)
    assert (walk_range.buffer_count, walk_range.node_count) == (0, 0)
    assert block.current_slot[0] == 0
    assert block.descriptors[-1].valid_vector & 1 == 0
    assert block.dictionary_read(0, 0, model.KIND_ENTRY, 0) == (1, 0)
    assert block.dictionary_read(0, 1, model.KIND_ENTRY, 3)[0] == 0


def test_element_faults_in_stream_order():
    case = generate_cases.errors_case()
    block = case.run()
    codes = [code for index, kind, code in block.log if kind == "record_batch" and code]
    # a node fault behind a misaligned buffer, then 65 nodes behind one
    sequence = [model.MISALIGNED, model.MISALIGNED, model.TOO_MANY, model.NODE, model.NODE]
    assert any(codes[i:i + 5] == sequence for i in range(len(codes)))
    too_many = [d for d in block.descriptors if d.node_count == model.NODE_LIMIT + 1]
    assert [d.error for d in too_many] == [model.MISALIGNED, model.TOO_MANY]


def test_rejected_batch_leaves_region_offsets():
    case = generate_cases.short_case()
    block = case.run()
    rejected = [d for d in block.descriptors if d.error]
    assert [d.error for d in rejected] == [model.NODE]
    assert block.region_offset[2:24] == [0] * 22


def test_counters_of_errors_case():
    case = generate_cases.errors_case()
    block = case.run()
    faults = [code for kind, code in case.expected_log.values() if code]
    # the bad marker ends no announced message
    assert block.apb_read(model.ADDRESS_REJECTED) == len(faults) - 1
    assert block.apb_read(model.ADDRESS_RECORD_BATCHES) == len(block.descriptors)
    assert [d.sequence for d in block.descriptors] == list(range(len(block.descriptors)))
    # the framer announces nothing from a bad marker, or after a lost walk, up to tlast
    announced = sum(len(stream.messages) for stream in case.streams) - 5
    assert block.apb_read(model.ADDRESS_MESSAGES) == announced


def test_error_code_index_counts_from_reset():
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000))
    block.run(small_stream(8).data)
    bad = small_stream(8).data
    block.apb_write(model.ADDRESS_ERROR_STATUS, 0xFFFF)
    block.run(struct.pack("<I", 7) + bad[4:])
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 2 << 8
    assert block.apb_read(model.ADDRESS_MESSAGES) == 2


# streams cut by tlast

def two_column_stream():
    fields = [Field("value", "int64", nullable=False), Field("count", "int32")]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([list(range(100, 124)), [None, 7] * 12])
    stream.end()
    return stream


def cut_run(end):
    # the stream of a Schema and a two-column batch, cut after end bytes, then the same stream whole
    stream = two_column_stream()
    apb = region_writes(0, 0) + [write for region in range(1, 4)
                                 for write in region_writes(region, 0x4000 * region, offset=0x80)]
    block = model.Ipcd(apb)
    block.run([stream.data[:end], two_column_stream().data])
    return block


def batch_layout(stream):
    # message start, header vtable and buffers vector of the batch, as stream positions
    start = len(stream.parts[0])
    message = stream.parts[1]
    metadata = model.Metadata(message[8:8 + int.from_bytes(message[4:8], "little")])
    header = metadata.table(metadata.table(metadata.read(0, "<I")).reference(2))
    return start, start + 8 + header.vtable, start + 8 + header.reference(2)


def test_cut_inside_prefix_announces_nothing():
    block = cut_run(len(two_column_stream().parts[0]) + 5)
    assert block.apb_read(model.ADDRESS_MESSAGES) == 1 + 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 0
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 1 << 8
    assert [d.sequence for d in block.descriptors] == [0]
    assert {beat.message for beat in block.writes} == {2}


def test_cut_before_header_type_is_drained():
    # the Message table reads as zeros, so the walk finds no record batch and nothing is released
    start, _, _ = batch_layout(two_column_stream())
    block = cut_run(start + 8 + 8)
    assert block.apb_read(model.ADDRESS_MESSAGES) == 2 + 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_RECORD_BATCHES) == 1
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 1 << 8
    assert [d.sequence for d in block.descriptors] == [0]


def test_cut_ahead_of_batch_header_gives_empty_descriptor():
    _, vtable, _ = batch_layout(two_column_stream())
    block = cut_run(vtable)
    cut, good = block.descriptors
    assert (cut.error, cut.length, cut.node_count, cut.buffer_count, cut.sequence) == (model.STREAM_LOST, 0, 0, 0, 0)
    assert (good.error, good.sequence) == (0, 1)
    assert {beat.message for beat in block.writes} == {3}
    assert block.apb_read(model.ADDRESS_RECORD_BATCHES) == 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 1 << 8


def test_cut_inside_buffers_vector_writes_kept_buffers_as_zeros():
    # buffers 0 and 1 arrive, so the 24 values of column 0 are written as zero lines, and the rest read as empty
    _, _, buffers = batch_layout(two_column_stream())
    block = cut_run(buffers + 4 + 2 * 16)
    cut = block.descriptors[0]
    assert (cut.error, cut.length, cut.node_count, cut.buffer_count) == (model.STREAM_LOST, 24, 2, 4)
    written = [beat for beat in block.writes if beat.message == 1]
    assert [(beat.address, beat.strobe, beat.last) for beat in written] == [
        (0x4080, 2 ** 64 - 1, False), (0x40C0, 2 ** 64 - 1, False), (0x4100, 2 ** 64 - 1, True)]
    assert all(beat.data == bytes(64) for beat in written)


def test_cut_inside_body_writes_above_offsets_and_moves_none():
    block = cut_run(len(two_column_stream().data) - 8 - 40)
    cut, good = block.descriptors
    assert (cut.error, cut.length, cut.node_count, cut.buffer_count) == (model.STREAM_LOST, 24, 2, 4)
    assert (good.error, good.sequence) == (0, 1)
    written = [beat for beat in block.writes if beat.message == 1]
    again = [beat for beat in block.writes if beat.message == 3]
    # the good batch behind writes over the same lines, and the cut's last bytes read as zeros
    assert [beat.address for beat in written] == [beat.address for beat in again]
    assert written[-1].last and written[-1].strobe == again[-1].strobe
    assert [beat.data for beat in written[:-1]] == [beat.data for beat in again[:-1]]
    assert written[-1].data != again[-1].data and written[-1].data.endswith(bytes(16))
    assert block.region_offset[1:4] == [2 + 3, 2 + 1, 2 + 2]
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST


def test_cut_batch_whose_walk_fails_early_is_lost():
    # the root offset points past the ring, so the body length is never read and no descriptor follows
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()
    stream.record_batch([list(range(8))], root_gap=2200)
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data[:-16])
    assert block.descriptors == [] and block.writes == []
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST | 1 << model.WALK_RANGE


def test_cut_schema_counts_in_schemas_and_rejected():
    # the walk reads the header type ahead of the cut, as the block does
    block = cut_run(len(two_column_stream().parts[0]) - 8)
    assert block.apb_read(model.ADDRESS_SCHEMAS) == 1 + 1
    assert block.apb_read(model.ADDRESS_REJECTED) == 1
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST


def cut_dictionary_block(values, delta):
    # id 2 holds "ab", "cde" in slot 1 and "fg" in slot 0, open in slot 0, when the cut batch comes
    fields = [Field("word", "utf8", dictionary=2)]
    lead = Stream(fields)
    lead.schema()
    lead.dictionary(2, ["ab", "cde"])
    lead.dictionary(2, ["fg"])
    lead.record_batch([[0]])
    lead.dictionary(2, values, delta)
    behind = Stream(fields)
    behind.schema()
    behind.record_batch([[0, None]])
    behind.dictionary(2, ["x"], delta=True)
    behind.record_batch([[0]])
    behind.end()
    shares = [(model.dict_values_address(2), 10 | 4 << 8), (model.dict_offsets_address(2), 20 | 2 << 8)]
    apb = shares + region_writes(0, 0x1_0000) + region_writes(1, 0x2_0000)
    block = model.Ipcd(apb).run([lead.data[:-40], behind.data])
    return block


def test_cut_delta_keeps_entries_and_closes_slot():
    block = cut_dictionary_block(["hij", "klm"], True)
    assert id_bits(block) == [(0, 1), (0, 0), (0, 0)]
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (0, 0x2_00000000)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 1) == (1, 0)
    assert block.dictionary_read(2, 0, model.KIND_VALUE, 0) == (0, 0x6766)
    assert block.dictionary_read(2, 0, model.KIND_VALUE, 2) == (1, 0)
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 1) == (0, 0x5_00000002)
    assert block.apb_read(model.ADDRESS_DICTIONARY_BATCHES) == 2
    assert block.apb_read(model.ADDRESS_REJECTED) == 2
    # the later delta finds the slot closed
    assert [entry[2] for entry in block.log if entry[1] == "dictionary_batch"][-1] == model.DICT_INVALID
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == model.STREAM_LOST | 4 << 8


def test_cut_replacement_leaves_old_slot_and_takes_new_one():
    block = cut_dictionary_block(["hij", "klm"], False)
    assert id_bits(block) == [(0, 1), (1, 0), (1, 0)]
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 0) == (1, 0)
    assert block.dictionary_read(2, 1, model.KIND_VALUE, 0) == (1, 0)
    assert block.dictionary_read(2, 0, model.KIND_ENTRY, 0) == (0, 0x2_00000000)
    assert block.dictionary_read(2, 0, model.KIND_VALUE, 0) == (0, 0x6766)
    assert block.apb_read(model.ADDRESS_DICTIONARY_BATCHES) == 2
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST | 1 << model.DICT_INVALID


def test_cuts_case_outcomes():
    case = generate_cases.cuts_case()
    block = case.run()
    cuts = sorted(case.expected_log)
    ends = {index: kind for index, kind, code in block.log if code == model.STREAM_LOST and kind != "lost"}
    # the cut Schema and the prefix cut end as lost only
    assert [ends.get(index, "lost") for index in cuts] == [
        "lost", "record_batch", "record_batch", "record_batch", "lost", "record_batch", "record_batch",
        "dictionary_batch", "dictionary_batch"]
    lost = [d for d in block.descriptors if d.error]
    assert [d.error for d in lost] == [model.STREAM_LOST] * 5
    assert [d.sequence for d in block.descriptors] == list(range(len(block.descriptors)))
    assert block.apb_read(model.ADDRESS_ERROR_STATUS) == 1 << model.STREAM_LOST
    assert block.apb_read(model.ADDRESS_REJECTED) == len(cuts) - 1


def test_apb_unmapped_and_read_only():
    block = model.Ipcd()
    assert block.apb_write(model.ADDRESS_ID, 0) == 0
    assert block.apb_write(model.ADDRESS_MESSAGES, 5) == 0
    assert block.apb_read(model.ADDRESS_ID) == model.ID_VALUE
    assert block.apb_read(model.ADDRESS_MESSAGES) == 0
    assert block.apb_write(0x024, 1) == 1
    assert (block.apb_mapped(0x024), block.apb_read(0x024)) == (False, 0)
    assert block.apb_read(0x002) == model.ID_VALUE
    block.apb_write(model.region_address(5, "size") | 3, 0x12345)
    assert block.apb_read(model.region_address(5, "size")) == 0x12340
    with pytest.raises(ValueError):
        model.Ipcd([(0x200, 1)])


def test_misaligned_batch_writes_nothing():
    fields = [Field("value", "int64", nullable=False)]
    stream = Stream(fields)
    stream.schema()

    def misalign(descriptors, body_length):
        descriptors[1][0] += 4

    stream.record_batch([[1, 2]], edit_buffers=misalign)
    stream.end()
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run(stream.data)
    assert block.writes == []
    assert block.descriptors[0].error == model.MISALIGNED
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == 0x105


def test_bad_marker_loses_stream():
    good = small_stream(8).data
    bad = struct.pack("<I", 0) + good[4:]
    block = model.Ipcd(region_writes(0, 0) + region_writes(1, 0x4000)).run([bad, good])
    assert block.apb_read(model.ADDRESS_MESSAGES) == 2
    assert block.apb_read(model.ADDRESS_ERROR_CODE) == 0x001
    assert len(block.descriptors) == 1


@pytest.mark.xfail(strict=True, reason="the delta must start on a 16-byte row")
def test_wrong_expectation_unrebased_delta():
    block = dictionary_block((["ab", "cde"], False), (["fg", "h"], True))
    assert block.dictionary_read(2, 1, model.KIND_ENTRY, 2) == (0, 0x7_00000005)


# generated files

def test_case_outcome_check_rejects_wrong_fate():
    case = generate_cases.errors_case()
    index = next(i for i, fate in case.expected_log.items() if fate[1] == model.MISALIGNED)
    case.expected_log[index] = ("record_batch", model.ORDER)
    with pytest.raises(AssertionError):
        generate_cases.case_files(case)


def test_committed_cases_are_current():
    command = [sys.executable, os.path.join(ROOT, "model", "generate_cases.py"), "--check"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_check_detects_edited_file(tmp_path):
    script = os.path.join(ROOT, "model", "generate_cases.py")
    subprocess.run([sys.executable, script, "--output", str(tmp_path)], check=True)
    path = tmp_path / "short.desc.hex"
    path.write_text(path.read_text().replace("0", "1", 1))
    result = subprocess.run([sys.executable, script, "--output", str(tmp_path), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "short.desc.hex" in result.stdout


@pytest.mark.parametrize("kind", sorted(RECORD_DIGITS))
def test_file_format(kind):
    for case in CASES:
        path = os.path.join(ROOT, "tests", "cases", "%s.%s.hex" % (case.name, kind))
        lines = open(path).read().splitlines()
        assert lines[0] == generate_cases.HEADER_LINE
        assert int(lines[1], 16) == len(lines) - 2
        assert all(len(line) == RECORD_DIGITS[kind] for line in lines[2:]), path
