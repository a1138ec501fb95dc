#!/usr/bin/env python3
"""Tests of spef_crossing.py on small hand-written SPEFs: one joined net of
each direction, and the bad inputs that must stop it."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "spef_crossing.py")

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "-"
*VENDOR "test"
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER {divider}
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

# the top: u_p0's output q drives flop f1; flop f0 drives u_p0's input d
TOP = HEADER + """
*NAME_MAP
*1 u_p0
*2 f0
*3 f1
*4 n_out
*5 n_in

*D_NET *4 0.003
*CONN
*I *1:q O *D part
*I *3:D I *D DFF
*CAP
1 *1:q 0.001
2 *4:1 0.001
3 *3:D 0.001
*RES
1 *1:q *4:1 10
2 *4:1 *3:D 20
*END

*D_NET *5 0.002
*CONN
*I *2:Q O *D DFF
*I *1:d I *D part
*CAP
1 *2:Q 0.001
2 *1:d 0.001 
*RES
1 *2:Q *1:d 30
*END
"""

# the partition: buffer b drives port q; port d feeds gate g
PART = HEADER + """
*NAME_MAP
*1 b
*2 g
*3 q
*4 d

*PORTS
q O
d I

*D_NET *3 0.0005
*CONN
*P q O
*I *1:Y O *D BUF
*CAP
1 *1:Y 0.0002
2 *3:1 0.0001
3 q 0.0002
4 *3:1 *4:1 0.0001
*RES
1 *1:Y *3:1 5
2 *3:1 q 6
*END

*D_NET *4 0.0004
*CONN
*P d I
*I *2:A I *D INV
*CAP
1 d 0.0002
2 *2:A 0.0002
*RES
1 d *2:A 7
*END
"""


def run(top, part, expect_ok):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("top.spef", top), ("part.spef", part)):
            path = os.path.join(folder, name)
            with open(path, "w") as stream:
                stream.write(text)
            paths.append(path)
        out = os.path.join(folder, "out.spef")
        result = subprocess.run([sys.executable, SCRIPT, *paths, "part", out],
                                capture_output=True, text=True)
        ok = result.returncode == 0
        if ok != expect_ok:
            raise AssertionError(f"exit {result.returncode}, expected {'success' if expect_ok else 'failure'}: "
                                 f"{result.stdout}{result.stderr}")
        if not ok:
            if os.path.exists(out):
                raise AssertionError("a failed run left an output")
            return result.stderr
        with open(out) as stream:
            return stream.read()


def test_joined():
    text = run(TOP.format(design="top", divider="|"), PART.format(design="part", divider="|"), True)
    nets = text.split("*D_NET ")[1:]
    assert len(nets) == 2, text
    out_net = next(net for net in nets if net.startswith("n_out "))
    in_net = next(net for net in nets if net.startswith("n_in "))
    # output: the partition's driver, the top's load, one junction for u_p0:q and the port
    assert "*I u_p0|b:Y O *D BUF" in out_net and "*I f1:D I *D DFF" in out_net, out_net
    assert "u_p0:q" not in out_net and "\nq " not in out_net, out_net
    assert out_net.count("n_out:900000000") == 4, out_net  # a cap and a resistor on each side
    assert "n_out:1000001" in out_net and "n_out:1 " in out_net, out_net
    # coupling to the partition's net d is grounded at this net's node
    assert "n_out:1000001 0.0001" in out_net, out_net
    total = float(out_net.split()[1])
    assert abs(total - 0.0036) < 1e-9, total
    # input: the top's driver, the partition's load
    assert "*I f0:Q O *D DFF" in in_net and "*I u_p0|g:A I *D INV" in in_net, in_net
    assert "u_p0|g:A 7" in in_net and "f0:Q n_in:900000000 30" in in_net, in_net


def test_bad_inputs():
    good_part = PART.format(design="part", divider="|")
    good_top = TOP.format(design="top", divider="|")
    # different dividers
    assert "*DIVIDER" in run(good_top, PART.format(design="part", divider="/"), False)
    # a partition net on two ports
    two_ports = good_part.replace("*P q O\n", "*P q O\n*P d I\n", 1)
    assert "is on ports" in run(good_top, two_ports, False)
    # an output port of the partition with no net inside
    no_out = good_part.replace("*P q O\n", "", 1)
    assert "has no net inside" in run(good_top, no_out, False)
    # a resistor to a node of neither side
    stray = good_top.replace("2 *4:1 *3:D 20", "2 *4:1 *2:Q 20", 1)
    assert "belongs to neither side" in run(stray, good_part, False)
    # no instance of the partition on any net
    assert "reaches a pin" in run(good_top.replace("*D part", "*D other"), good_part, False)
    # a name that the name map lacks
    assert "name map" in run(good_top.replace("*I *3:D", "*I *9:D", 1), good_part, False)


if __name__ == "__main__":
    test_joined()
    test_bad_inputs()
    print("test_spef_crossing.py: 2 tests passed")
