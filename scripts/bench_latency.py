import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "latency" / "latency.svh"


class Unreadable(Exception):
    pass


class Rtl:
    def __init__(self, folder):
        self.folder = folder
        self.texts = {}

    def text(self, name):
        if name not in self.texts:
            path = self.folder / name
            if not path.is_file():
                raise Unreadable(f"no {path}")
            # Comments are dropped so that only code is matched
            text = re.sub(r"//[^\n]*", "", path.read_text())
            self.texts[name] = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        return self.texts[name]

    def find(self, name, pattern, what):
        """The one match of pattern in the file; anything else means the structure is not the one known here."""
        matches = list(re.finditer(pattern, self.text(name)))
        if len(matches) != 1:
            raise Unreadable(f"{name}: {what} found {len(matches)} times, expected once")
        return matches[0]

    def has(self, name, code, what):
        self.find(name, r"\s+".join(re.escape(token) for token in code.split()), what)

    def module(self, name, module):
        match = self.find(name, rf"(?s)\bmodule\s+{module}\b(.*?)\bendmodule\b", f"module {module}")
        return match.group(1)

    def localparams(self, name, overrides=None):
        """Integer localparams and parameters of a file, evaluated in order."""
        values = dict(overrides or {})
        for match in re.finditer(r"\b(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,\n]+)", self.text(name)):
            key, expression = match.group(1), match.group(2).strip()
            if key in values and overrides and key in overrides:
                continue
            if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
                continue
            python = re.sub(r"(?<![/])/(?![/])", "//", expression)
            try:
                values[key] = int(eval(python, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError, ZeroDivisionError):
                continue
        return values

    def parameter(self, name, key, overrides=None):
        values = self.localparams(name, overrides)
        if key not in values:
            raise Unreadable(f"{name}: no integer parameter {key}")
        return values[key]


def width(rtl, name, signal):
    match = rtl.find(name, rf"logic\s*\[(\d+):0\]\s*{signal}\s*;", f"the declaration of {signal}")
    return int(match.group(1)) + 1


def latencies(rtl):
    values = {}

    # DATA PATH
    # A frame's first pair enters the data path at the edge that sets frame control's frame_start, and each unit
    # passes the marks on at its own latency
    taps = rtl.parameter("dbe_slice.sv", "CORRECTION_TAPS")
    rtl.has("dbe_slice.sv", "tiadc_correct #(.TAPS(CORRECTION_TAPS)) u_correct_a", "the IF-A correction")
    correction = rtl.parameter("tiadc_correct.sv", "LATENCY", {"TAPS": taps})
    rtl.has("tiadc_correct.sv", "start_pipe <= {start_pipe[LATENCY-2:0], in_frame_start};", "the mark line")
    rtl.has("tiadc_correct.sv", "assign out_frame_start = start_pipe[LATENCY-1];", "the mark line's end")

    fft = rtl.parameter("fft_control.sv", "OUTPUT")
    rtl.has("fft_control.sv", "assign out_frame_start = marks_line[LINE_LENGTH-1][0] & settled;", "the FFT marks")
    rtl.has("fft_control.sv", "localparam int LINE_LENGTH = OUTPUT - LINE_FIRST + 1;", "the mark line length")

    # The real split commits a frame with its last bin and starts the reader after the commit delay line; the
    # reader's first output leaves through the split_active and output registers
    frame = 1 << width(rtl, "frame_ctrl.sv", "position")
    rtl.has("frame_ctrl.sv", "assign last = position_next == 8'd255;", "the frame end")
    commit = width(rtl, "real_split.sv", "commit_delay")
    rtl.has("real_split.sv", f"commit_delay <= {{commit_delay[{commit - 2}:0], commit}};", "the commit delay line")
    rtl.has("real_split.sv", f"if (commit_delay[{commit - 1}]) begin", "the end of the commit delay line")
    rtl.has("real_split.sv", "out_frame_start <= split_active && split_index == 8'd0;", "the registered frame start")
    split = frame - 1 + commit + 2

    separation = rtl.parameter("sideband_sep.sv", "DELAY")
    rtl.has("sideband_sep.sv", "start_delay <= {start_delay[DELAY-2:0], in_frame_start};", "the separation marks")

    # The integrator decides on the frame start in the cycle in which it arrives
    rtl.has("power_integ.sv", "assign frame_start = in_valid & in_frame_start;", "the integrator's frame start")
    rtl.has("power_integ.sv", "assign short_close = frame_start & holds_slot & (strobe | ended);", "the short close")
    rtl.has("power_integ.sv", "assign full_close = in_valid & in_frame_end & close_at_end;", "the full close")
    values["DATAPATH_DELAY"] = correction + fft + split + separation + 1

    # HEADER
    # A full close enters the marker's delay line at its first stage and the header is formed as it leaves
    marker = width(rtl, "power_integ.sv", "marker_delay")
    rtl.has("power_integ.sv", f"assign marker = marker_delay[{marker - 1}];", "the marker")
    rtl.has("power_integ.sv", f"marker_delay <= {{marker_delay[{marker - 2}:1], marker_delay[0] | short_close, "
            "full_close};", "the marker delay line")
    rtl.has("power_integ.sv", "assign overflow_header = marker & send_pending & overflow_running;", "the header pulse")
    values["FULL_CLOSE_HEADER"] = marker

    # CROSSINGS
    sync = len(re.findall(r"<=", rtl.module("sync_bit.sv", "sync_bit")))
    fifo_defaults = rtl.localparams("cdc_fifo.sv")
    registered_default = rtl.find("cdc_fifo.sv", r"parameter\s+bit\s+REGISTERED_OUTPUT\s*=\s*1'b([01])",
                                  "the output register's default")
    link = rtl.text("link_if.sv")

    def fifo(instance):
        match = rtl.find("link_if.sv", rf"cdc_fifo\s*#\s*\(([^;]*?)\)\s*{instance}\s*\(", f"the crossing {instance}")
        settings = match.group(1)
        depth = re.search(r"\.DEPTH_LOG2\s*\(\s*(\d+)\s*\)", settings)
        registered = re.search(r"\.REGISTERED_OUTPUT\s*\(\s*1'b([01])\s*\)", settings)
        return (1 << (int(depth.group(1)) if depth else fifo_defaults["DEPTH_LOG2"]),
                int(registered.group(1) if registered else registered_default.group(1)))

    if "u_request_fifo" not in link:
        raise Unreadable("link_if.sv: no request crossing")
    _, request_registered = fifo("u_request_fifo")
    _, reply_registered = fifo("u_reply_fifo")
    spectrum_depth, spectrum_registered = fifo("u_spectrum_fifo")

    # SPECTRUM READOUT
    # Each word moves from the crossing's storage into its output register and into the link transmitter's output
    # register before its transfer, one link edge each while the link takes every word.
    rtl.has("link_tx.sv", "assign tx_tvalid = out_valid && rst_n;", "the transmitter's output register")
    rtl.has("power_integ.sv", "assign spectrum_last = word_count == 9'd257;", "the spectrum length")
    # The readout ends when the last word enters the crossing, which takes the slot that the word depth words
    # ahead of it frees on its way to the transmitter
    values["SPECTRUM_FREE_LINK"] = 257 - spectrum_depth - spectrum_registered - 1
    rtl.has("power_integ.sv", "else if (accept & spectrum_last)\n readout_active <= 1'b0;", "the readout end")
    values["SPECTRUM_END_CORE"] = sync

    # CLEAR OF THE ALARMS
    # A one-word register write offered at a link edge is taken at the next one, decoded, forwarded as a header
    # entry and followed by its last entry one edge later
    rtl.has("link_rx.sv", "ready_q <= slot_count_next != 2'd2;", "the registered input buffer")
    rtl.has("link_rx.sv", "state <= (to_core && header_status == STATUS_OK) ? FORWARD : DATA;", "the header decode")
    rtl.has("link_rx.sv", "state <= pending_read ? RESPOND : DATA;", "the forward state")
    rtl.has("link_rx.sv", "request_valid = head_valid && core && !core_not_ready;", "the data entries")
    values["CLEAR_LINK_CYCLES"] = 4 + request_registered
    # The core sees the last entry through the synchronizer, pops it into APPLY_A, registers the clear and the
    # flag takes it at the following edge
    rtl.has("core_access.sv", "state <= (status == STATUS_OK) ? APPLY_A : REPLY_STATUS;", "the write's last entry")
    rtl.has("core_access.sv", "clear_alarms <= state == APPLY_A && command_written && command[2];", "the clear pulse")
    rtl.has("core_access.sv", "drop_seen <= (drop_seen & !clear_alarms) | integration_dropped;", "bit 12")
    rtl.has("core_access.sv", "overflow_seen <= (overflow_seen & !clear_alarms) | overflow_header;", "bit 11")
    values["CLEAR_CORE_CYCLES"] = sync - 1 + 3

    # STATUS READ BEHIND THE WRITE
    # The write's reply is written from REPLY_STATUS, which follows APPLY_B. The link sends the response once the
    # reply is through the synchronizer, the parser then decodes the read waiting in its buffer and forwards it.
    rtl.has("core_access.sv", "APPLY_A: begin\n state <= APPLY_B;", "APPLY_A")
    rtl.has("core_access.sv", "APPLY_B: begin\n state <= REPLY_STATUS;", "APPLY_B")
    values["REPLY_CORE_CYCLES"] = 1
    rtl.has("link_tx.sv", "pending_done = word_take && !response_has_data;", "the response to a write")
    values["READ_LINK_CYCLES"] = sync - 1 + reply_registered + 3
    # The core pops the read into REPLY_STATUS, moves on to READ_ISSUE and sends the register word from there
    rtl.has("core_access.sv", "state <= header_read ? REPLY_STATUS : WRITE;", "the read header")
    rtl.has("core_access.sv", "state <= (read && status == STATUS_OK) ? READ_ISSUE : IDLE;", "REPLY_STATUS")
    rtl.has("core_access.sv", "reply_valid = resource == REGISTERS;", "READ_ISSUE")
    values["READ_CORE_CYCLES"] = sync - 1 + request_registered + 3
    return values


DESCRIPTIONS = {
    "DATAPATH_DELAY": "core edges from a frame's first pair at the data path to its start at the integrator",
    "FULL_CLOSE_HEADER": "core edges from a full close to its header",
    "SPECTRUM_FREE_LINK": "link edges from the header's transfer to the edge that frees the last word's slot",
    "SPECTRUM_END_CORE": "core edges from the first core edge after that to the end of the readout",
    "CLEAR_LINK_CYCLES": "link edges from a COMMAND write's offer to its last entry in the request crossing",
    "CLEAR_CORE_CYCLES": "core edges from the first core edge after that to the clear of the alarms",
    "REPLY_CORE_CYCLES": "core edges from the clear to the write of the reply",
    "READ_LINK_CYCLES": "link edges from the first link edge after the reply to a STATUS read's request entry",
    "READ_CORE_CYCLES": "core edges from the first core edge after that to the edge that samples STATUS",
}


def render(values):
    lines = ["// generated by scripts/bench_latency.py from rtl/, do not edit"]
    for key, description in DESCRIPTIONS.items():
        lines.append(f"localparam int {key} = {values[key]};".ljust(44) + f"// {description}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    arguments = parser.parse_args()
    try:
        text = render(latencies(Rtl(arguments.rtl)))
    except (Unreadable, OSError) as error:
        print(f"bench latency: cannot read the RTL ({error}): FAIL")
        sys.exit(1)
    if arguments.check:
        current = arguments.output.read_text() if arguments.output.is_file() else ""
        if current != text:
            print(f"bench latency: {arguments.output} differs from what rtl/ gives: FAIL")
            sys.exit(1)
        print(f"bench latency: {arguments.output} matches rtl/: PASS")
        return
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"bench latency: wrote {arguments.output}")


if __name__ == "__main__":
    main()
