import struct

CONTINUATION = 0xFFFFFFFF
METADATA_V5 = 4

HEADER_SCHEMA = 1
HEADER_DICTIONARY_BATCH = 2
HEADER_RECORD_BATCH = 3
HEADER_TENSOR = 4

TYPE_INT = 2
TYPE_UTF8 = 5

SCALAR_FORMATS = {
    "bool": "<B",
    "u8": "<B",
    "i8": "<b",
    "i16": "<h",
    "i32": "<i",
    "i64": "<q",
}


def round_up(value, multiple):
    return (value + multiple - 1) // multiple * multiple


# flatbuffer objects, laid out front to back

class Table:
    def __init__(self, fields, child_order=None):
        self.fields = fields
        self.child_order = child_order
        self.position = None
        self.field_positions = {}


class StructVector:
    def __init__(self, element_format, elements):
        self.element_format = element_format
        self.elements = elements
        self.position = None


class TableVector:
    def __init__(self, tables):
        self.tables = tables
        self.position = None


class String:
    def __init__(self, text):
        self.text = text.encode()
        self.position = None


class FlatBuilder:
    def __init__(self):
        self.data = bytearray()
        self.patches = []

    def pad_to(self, alignment, phase=0):
        while len(self.data) % alignment != phase:
            self.data.append(0)

    def place(self, item):
        if isinstance(item, Table):
            self.place_table(item)
        elif isinstance(item, StructVector):
            self.pad_to(8, 4)
            item.position = len(self.data)
            self.data += struct.pack("<I", len(item.elements))
            for element in item.elements:
                self.data += struct.pack(item.element_format, *element)
        elif isinstance(item, TableVector):
            self.pad_to(4)
            item.position = len(self.data)
            self.data += struct.pack("<I", len(item.tables))
            slots = []
            for table in item.tables:
                slots.append(len(self.data))
                self.data += bytes(4)
            for slot, table in zip(slots, item.tables):
                self.patches.append((slot, table))
                self.place(table)
        elif isinstance(item, String):
            self.pad_to(4)
            item.position = len(self.data)
            self.data += struct.pack("<I", len(item.text)) + item.text + b"\0"
        else:
            raise TypeError(item)

    def place_table(self, table):
        slot_count = max([slot for slot, _, _ in table.fields] + [-1]) + 1
        vtable_size = 4 + 2 * slot_count

        self.pad_to(2)
        vtable = len(self.data)
        self.data += bytes(vtable_size)
        self.pad_to(8)
        start = len(self.data)
        table.position = start
        self.data += bytes(4)

        field_offsets = {}
        children = {}
        ordered = sorted(table.fields, key=lambda field: -field_width(field[1]))
        for slot, kind, value in ordered:
            width = field_width(kind)
            self.pad_to(width)
            field_offsets[slot] = len(self.data) - start
            table.field_positions[slot] = len(self.data)
            if kind == "offset":
                children[slot] = (len(self.data), value)
                self.data += bytes(4)
            else:
                self.data += struct.pack(SCALAR_FORMATS[kind], value)
        table_size = len(self.data) - start

        struct.pack_into("<HH", self.data, vtable, vtable_size, table_size)
        for slot, offset in field_offsets.items():
            struct.pack_into("<H", self.data, vtable + 4 + 2 * slot, offset)
        struct.pack_into("<i", self.data, start, start - vtable)

        order = table.child_order or sorted(children)
        for slot in order:
            position, child = children[slot]
            self.patches.append((position, child))
            self.place(child)

    def finish(self, root, root_gap=0):
        self.data += bytes(4)
        self.data += bytes(root_gap)
        self.place(root)
        self.patches.append((0, root))
        for position, target in self.patches:
            distance = target.position - position
            assert distance > 0
            struct.pack_into("<I", self.data, position, distance)
        return bytes(self.data)


def field_width(kind):
    if kind == "offset":
        return 4
    return struct.calcsize(SCALAR_FORMATS[kind])


# schema description

class Field:
    def __init__(self, name, kind, nullable=True, dictionary=None):
        assert kind in ("int32", "int64", "utf8")
        self.name = name
        self.kind = kind
        self.nullable = nullable
        self.dictionary = dictionary

    @property
    def storage(self):
        if self.dictionary is not None:
            return "int32"
        return self.kind

    @property
    def buffer_count(self):
        return 3 if self.storage == "utf8" else 2


def int_type(width):
    return Table([(0, "i32", width), (1, "bool", 1)])


def field_table(field):
    if field.kind == "utf8":
        type_type, type_table = TYPE_UTF8, Table([])
    else:
        type_type, type_table = TYPE_INT, int_type(32 if field.kind == "int32" else 64)
    fields = [
        (0, "offset", String(field.name)),
        (1, "bool", int(field.nullable)),
        (2, "u8", type_type),
        (3, "offset", type_table),
        (5, "offset", TableVector([])),
    ]
    if field.dictionary is not None:
        encoding = Table([(0, "i64", field.dictionary), (1, "offset", int_type(32)), (2, "bool", 0)])
        fields.append((4, "offset", encoding))
    return Table(fields)


# array bodies

def validity_bitmap(values):
    if all(value is not None for value in values):
        return b""
    bitmap = bytearray(round_up(len(values), 8) // 8)
    for index, value in enumerate(values):
        if value is not None:
            bitmap[index // 8] |= 1 << (index % 8)
    return bytes(bitmap)


def array_buffers(kind, values):
    validity = validity_bitmap(values)
    if kind == "int32":
        return [validity, b"".join(struct.pack("<i", value or 0) for value in values)]
    if kind == "int64":
        return [validity, b"".join(struct.pack("<q", value or 0) for value in values)]
    offsets = [0]
    text = bytearray()
    for value in values:
        if value is not None:
            text += value.encode()
        offsets.append(len(text))
    return [validity, b"".join(struct.pack("<i", offset) for offset in offsets), bytes(text)]


def null_count(values):
    return sum(1 for value in values if value is None)


def layout_body(buffers, padding, gaps=None):
    gaps = gaps or {}
    body = bytearray()
    descriptors = []
    for index, data in enumerate(buffers):
        body += bytes(gaps.get(index, 0))
        descriptors.append([len(body), len(data)])
        body += data
        body += bytes(round_up(len(body), padding) - len(body))
    return bytes(body), descriptors


# messages

def encapsulate(metadata, body=b"", marker=CONTINUATION):
    metadata = metadata + bytes(round_up(len(metadata), 8) - len(metadata))
    return struct.pack("<II", marker, len(metadata)) + metadata + body


def message_metadata(header_type, header, body_length, root_gap=0):
    message = Table([
        (0, "i16", METADATA_V5),
        (1, "u8", header_type),
        (2, "offset", header),
        (3, "i64", body_length),
    ])
    return FlatBuilder().finish(message, root_gap)


def record_batch_table(length, nodes, buffers, compression=False, buffers_first=False):
    fields = [
        (0, "i64", length),
        (1, "offset", StructVector("<qq", nodes)),
        (2, "offset", StructVector("<qq", buffers)),
    ]
    if compression:
        fields.append((3, "offset", Table([(0, "i8", 0), (1, "i8", 0)])))
    order = [2, 1] if buffers_first else [1, 2]
    if compression:
        order.append(3)
    return Table(fields, order)


def schema_message(fields):
    schema = Table([
        (0, "i16", 0),
        (1, "offset", TableVector([field_table(field) for field in fields])),
    ])
    return encapsulate(message_metadata(HEADER_SCHEMA, schema, 0))


def end_of_stream():
    return struct.pack("<II", CONTINUATION, 0)


def batch_parts(kinds, columns, padding, gaps=None):
    length = len(columns[0])
    buffers = []
    nodes = []
    for kind, values in zip(kinds, columns):
        assert len(values) == length
        nodes.append((length, null_count(values)))
        buffers += array_buffers(kind, values)
    body, descriptors = layout_body(buffers, padding, gaps)
    return length, nodes, body, descriptors


def record_batch_message(fields, columns, padding=64, gaps=None, edit_buffers=None,
                         edit_nodes=None, compression=False, buffers_first=False,
                         root_gap=0, marker=CONTINUATION, body_length=None,
                         buffers_beyond=False, length_beyond=False):
    kinds = [field.storage for field in fields]
    length, nodes, body, descriptors = batch_parts(kinds, columns, padding, gaps)
    if edit_buffers:
        edit_buffers(descriptors, len(body))
    if edit_nodes:
        edit_nodes(nodes)
    header = record_batch_table(length, nodes, [tuple(d) for d in descriptors],
                                compression, buffers_first)
    declared = len(body) if body_length is None else body_length
    metadata = message_metadata(HEADER_RECORD_BATCH, header, declared, root_gap)
    if buffers_beyond:
        metadata = point_beyond(metadata, header.field_positions[2])
    if length_beyond:
        metadata = move_field_beyond(metadata, 3)
    return encapsulate(metadata, body, marker)


def point_beyond(metadata, position):
    # aim a reference 8 bytes past the padded end of the metadata
    edited = bytearray(metadata)
    target = round_up(len(edited), 8) + 8
    struct.pack_into("<I", edited, position, target - position)
    return bytes(edited)


def move_field_beyond(metadata, slot):
    # move a Message field 8 bytes past the padded end of the metadata
    edited = bytearray(metadata)
    table = struct.unpack_from("<I", edited, 0)[0]
    vtable = table - struct.unpack_from("<i", edited, table)[0]
    target = round_up(len(edited), 8) + 8
    struct.pack_into("<H", edited, vtable + 4 + 2 * slot, target - table)
    return bytes(edited)


def dictionary_message(dictionary_id, values, delta=False, padding=64, edit_buffers=None):
    length, nodes, body, descriptors = batch_parts(["utf8"], [values], padding)
    if edit_buffers:
        edit_buffers(descriptors, len(body))
    data = record_batch_table(length, nodes, [tuple(d) for d in descriptors])
    header = Table([(0, "i64", dictionary_id), (1, "offset", data), (2, "bool", int(delta))])
    return encapsulate(message_metadata(HEADER_DICTIONARY_BATCH, header, len(body)), body)


def tensor_message(body):
    # a header type the block does not handle
    header = Table([(0, "u8", TYPE_INT), (1, "offset", int_type(32))])
    return encapsulate(message_metadata(HEADER_TENSOR, header, len(body)), body)


class Stream:
    def __init__(self, fields, padding=64):
        self.fields = fields
        self.padding = padding
        self.parts = []
        self.messages = []
        self.well_formed = True

    @property
    def data(self):
        return b"".join(self.parts)

    def add(self, kind, encoded, content=None, well_formed=True):
        self.parts.append(encoded)
        self.messages.append((kind, content))
        if not well_formed:
            self.well_formed = False
        return len(self.messages) - 1

    def schema(self):
        return self.add("schema", schema_message(self.fields))

    def dictionary(self, dictionary_id, values, delta=False, **options):
        encoded = dictionary_message(dictionary_id, values, delta, self.padding, **options)
        return self.add("dictionary", encoded, (dictionary_id, list(values), delta),
                        not options)

    def record_batch(self, columns, well_formed=None, **options):
        encoded = record_batch_message(self.fields, columns, self.padding, **options)
        if well_formed is None:
            well_formed = set(options) <= {"gaps", "buffers_first", "root_gap"}
        return self.add("record_batch", encoded, [list(column) for column in columns], well_formed)

    def raw(self, encoded, kind="other"):
        return self.add(kind, encoded, None, False)

    def end(self):
        self.parts.append(end_of_stream())
