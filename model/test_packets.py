import pytest

import packets
from packets import LinkModel, parse_header, read_request, request_header, response_header, write_request


def statuses(model, words):
    return [parse_header(packet[0].value)["status"] for packet in model.respond(words)]


# ENCODING

def test_request_header_fields():
    word = request_header(packets.WRITE, 0x5A, 256, 0x1000)
    assert word == 0x015A_0100_0000_1000
    fields = parse_header(word)
    assert (fields["opcode"], fields["tag"], fields["count"], fields["address"]) == (1, 0x5A, 256, 0x1000)


def test_write_request_marks_last_word():
    words = write_request(3, 0x3, [10, 20])
    assert [last for _, last in words] == [False, False, True]
    assert read_request(4, 0x1, 1) == [(0x0204_0001_0000_0001, True)]


def test_response_header_fields():
    assert response_header(packets.READ_RESPONSE, 7, packets.BUSY, 0x2000) == 0x82_07_04_00_0000_2000


def test_windows():
    assert packets.window_of(0x000F, 1) == "registers"
    assert packets.window_of(0x000F, 2) is None
    assert packets.window_of(0x10FF, 1) == "weights"
    assert packets.window_of(0x20FF, 2) is None
    assert packets.window_of(0x2100, 256) == "capture_b"
    assert packets.window_of(0x0010, 1) is None


# OUTCOMES

def test_register_write_and_read():
    model = LinkModel()
    responses = model.respond(write_request(1, 0x3, [0xFFFF_0000_0000_0010, 5]) + read_request(2, 0x3, 2))
    assert [word.value for word in responses[1]] == [response_header(0x82, 2, 0, 3), 0x10, 5]
    assert responses[1][-1].last and not responses[1][0].last


def test_unused_registers_read_zero_and_read_only_ignores_writes():
    model = LinkModel()
    responses = model.respond(write_request(1, 0x0, [7]) + read_request(2, 0x0, 1) + read_request(3, 0xE, 2))
    assert responses[1][1].value == 0xDBE50100
    assert [word.value for word in responses[2][1:]] == [0, 0]


@pytest.mark.parametrize("words, status", [
    ([(request_header(0x03, 1, 1, 0), True)], packets.OPCODE),
    ([(request_header(0x00, 1, 1, 0), False), (0, True)], packets.OPCODE),
    (read_request(1, 0x3, 0), packets.LENGTH),
    (read_request(1, 0x1000, 257), packets.LENGTH),
    ([(request_header(packets.READ, 1, 1, 3), False), (0, True)], packets.LENGTH),
    ([(request_header(packets.WRITE, 1, 3, 3), False), (0, True)], packets.LENGTH),
    ([(request_header(packets.WRITE, 1, 1, 3), False), (0, False), (0, True)], packets.LENGTH),
    ([(request_header(packets.WRITE, 1, 0, 3), False), (0, True)], packets.LENGTH),
    (read_request(1, 0x10, 1), packets.ADDRESS),
    (read_request(1, 0x10FF, 2), packets.ADDRESS),
    (write_request(1, 0x2000, [1]), packets.ADDRESS),
])
def test_malformed_requests(words, status):
    model = LinkModel()
    assert statuses(model, words + read_request(9, 0x3, 1)) == [status, packets.OK]


def test_error_has_no_effect():
    model = LinkModel()
    words = [(request_header(packets.WRITE, 1, 1, 3), False), (77, False), (78, True)] + read_request(2, 3, 1)
    assert model.respond(words)[1][1].value == 1024


def test_busy_and_not_ready():
    model = LinkModel()
    model.swap_pending = True
    assert statuses(model, write_request(1, 0x1000, [1]) + read_request(2, 0x1000, 1)) == [packets.BUSY, packets.OK]
    model.swap_pending = False
    model.capture_busy = True
    assert statuses(model, read_request(3, 0x2100, 4)) == [packets.BUSY]
    model.capture_busy = False
    model.core_in_reset = True
    assert statuses(model, read_request(4, 0x1, 1) + read_request(5, 0x3, 1) + read_request(6, 0x0, 16)
                    + write_request(7, 0xC, [1])) == [packets.NOT_READY, packets.OK, packets.NOT_READY,
                                                      packets.NOT_READY]


def test_unknown_opcode_response_type():
    response = LinkModel().respond([(request_header(0xFF, 0x21, 1, 0x5), True)])[0][0]
    assert response.value == response_header(0xFF, 0x21, packets.OPCODE, 0x5)
    assert response.last


def test_first_fault_wins():
    model = LinkModel()
    model.core_in_reset = True
    model.swap_pending = True
    assert statuses(model, [(request_header(0x05, 1, 0, 0x3000), True)]) == [packets.OPCODE]
    assert statuses(model, read_request(2, 0x3000, 0)) == [packets.LENGTH]
    assert statuses(model, read_request(3, 0x10FF, 2)) == [packets.ADDRESS]
    assert statuses(model, write_request(4, 0x1000, [1])) == [packets.NOT_READY]
    model.core_in_reset = False
    assert statuses(model, write_request(5, 0x1000, [1])) == [packets.BUSY]


def test_status_bit_11_is_known_and_cleared_with_the_alarms():
    model = LinkModel()
    model.overflow_seen = True
    words = read_request(1, packets.STATUS, 1) + write_request(2, packets.COMMAND, [packets.CLEAR_ALARMS])
    words += read_request(3, packets.STATUS, 1)
    responses = model.respond(words)
    assert [responses[0][1].value, responses[2][1].value] == [packets.OVERFLOW_SEEN, 0]
    assert responses[0][1].mask == packets.WORD_MASK ^ 0x71F


def test_status_bit_12_is_known_and_cleared_with_the_alarms():
    model = LinkModel()
    model.drop_seen = True
    words = read_request(1, packets.STATUS, 1) + write_request(2, packets.COMMAND, [packets.CLEAR_ALARMS])
    words += read_request(3, packets.STATUS, 1)
    responses = model.respond(words)
    assert [responses[0][1].value, responses[2][1].value] == [packets.DROP_SEEN, 0]
    assert responses[0][1].mask & packets.DROP_SEEN
