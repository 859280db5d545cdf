import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.append(str(ROOT / "model"))

import wml_model as model  # noqa: E402


def single_router(revision):
    sim = model.Simulator()
    router = sim.add(model.Router("router", 2, 2, revision=revision))
    sources = {}
    for port in range(model.PORTS):
        into = sim.link(f"in {port}")
        router.attach_input(port, into)
        sources[port] = sim.add(model.LinkSource(into))
        out = sim.link(f"out {port}")
        router.attach_output(port, out)
        sim.add(model.LinkSink(out))
    return sim, router, sources


def reserved_north(revision):
    """Grants at router (2,2) while a west multicast holds the reservation of north and east.

    The injection input first sends a unicast east, which locks east, and then a
    unicast north. The west multicast needs north and east, so it reserves both
    while east is locked. When the east unicast ends, the north unicast and the
    multicast both ask for north in the same cycle.
    """
    sim, router, sources = single_router(revision)
    east = model.unicast_head(4, 2, 4)
    north = model.unicast_head(2, 4, 1)
    multicast = model.Head(2, 3, 1, 0, 1, 1, 0, 0, 0, 0, 2, 0)
    sources[model.LOCAL].send(model.packet_flits(east, list(range(1, 6)))
                              + model.packet_flits(north, [6, 7]))
    sources[model.WEST].send(model.packet_flits(multicast, [8, 9]))
    holders = []
    for _ in range(40):
        sim.step()
        holders.append(router.reserved_by)
    grants = [(edge, port, mcast) for edge, port, mcast, _ in router.grants]
    return router, grants, holders


def test_multicast_routes_north_and_east():
    multicast = model.Head(2, 3, 1, 0, 1, 1, 0, 0, 0, 0, 2, 0)
    assert model.route_outputs(multicast, 2, 2, model.WEST) == (model.NORTH, model.EAST)


def test_unicast_beats_reserving_multicast_in_a1():
    _, a0, _ = reserved_north("A0")
    _, a1, holders = reserved_north("A1")
    assert [port for _, port, _ in a0] == [model.LOCAL, model.WEST, model.LOCAL]
    assert [port for _, port, _ in a1] == [model.LOCAL, model.LOCAL, model.WEST]

    # In A0 the multicast takes north in the first cycle after the east unicast
    # ends. In A1 the north unicast takes it in that same cycle instead.
    assert a1[1][0] == a0[1][0]
    assert not a1[1][2] and a0[1][2]

    # The multicast holds the reservation from before that cycle until its own grant.
    reserving = [edge for edge, holder in enumerate(holders, 1) if holder == model.WEST]
    assert reserving and reserving[0] < a1[1][0] <= reserving[-1]


def test_multicast_follows_the_unicast_in_a1():
    router, grants, _ = reserved_north("A1")
    unicast_edge = grants[1][0]
    multicast_edge = grants[2][0]
    assert multicast_edge > unicast_edge
    assert router.reserved_by is None
    assert all(not router.buffers[port] for port in range(model.PORTS))


# ERROR FLAG

def error_quad(revision, response=model.SLVERR, latency=40):
    """A quad whose first eight beats of memory answer with an error response."""
    quad = model.Quad(model.QuadConfig(revision=revision, axi_latency=latency))
    quad.memory.error_window = (0, 8 * model.BEAT_BYTES - 1, response)
    return quad


def status_flag(quad):
    return quad.apb_read(model.REG_STATUS)[0] >> 16 & 1


def flag_set(quad):
    assert quad.push(model.quad_descriptor(quad.config, 0, count=0))
    assert quad.run_until(lambda: quad.top.fetch_error, 2000)
    return quad.top.fetch_error_changes[-1][0] * model.CLK_NS


def test_error_flag_only_in_a1():
    for revision, flag in (("A0", 0), ("A1", 1)):
        quad = error_quad(revision)
        assert quad.push(model.quad_descriptor(quad.config, 1, count=7))
        assert quad.run_until(quad.idle, 5000)
        assert quad.apb_read(model.REG_STATUS)[0] == 1 << 8
        assert quad.push(model.quad_descriptor(quad.config, 0, count=7))
        assert quad.run_until(quad.idle, 5000)
        assert quad.apb_read(model.REG_STATUS)[0] == 1 << 8 | flag << 16


def test_error_flag_is_sticky_and_cleared_by_writing_one():
    quad = error_quad("A1", model.DECERR)
    assert quad.push(model.quad_descriptor(quad.config, 0, count=7))
    assert quad.push(model.quad_descriptor(quad.config, 1, count=7))
    assert quad.run_until(quad.idle, 5000)
    assert status_flag(quad)
    assert not quad.apb_write(model.REG_STATUS, 0xFFFF)
    assert status_flag(quad)

    # Back to back, the first transfer after the clear still reads the flag.
    assert not quad.apb_write(model.REG_STATUS, 1 << 16)
    assert [status_flag(quad) for _ in range(3)] == [1, 0, 0]


def test_error_flag_set_latency():
    """A transfer set up from the second pclk edge after the error beat reads the flag."""
    for edge, flag in ((1, 0), (2, 1), (3, 1)):
        quad = error_quad("A1")
        beat_ns = flag_set(quad)
        quad.apb_ns = beat_ns + model.Fraction(1, 2) + (edge - 1) * model.PCLK_NS
        assert status_flag(quad) == flag, edge


def test_error_flag_clear_to_read():
    """A transfer set up from the second pclk edge after the clearing write reads 0."""
    for edge, flag in ((0, 1), (1, 1), (2, 0), (3, 0)):
        quad = error_quad("A1")
        flag_set(quad)
        quad.advance_apb(3)
        assert not quad.apb_write(model.REG_STATUS, 1 << 16)
        quad.advance_apb(edge)
        assert status_flag(quad) == flag, edge


def test_error_beat_against_a_clear():
    """An error beat is cleared up to the first clk edge after the clear's next pclk edge.

    At the second edge the beat meets the clear's last action and wins, so the flag stays.
    """
    for distance in range(-3, 4):
        quad = error_quad("A1", latency=100000)
        assert quad.push(model.quad_descriptor(quad.config, 0, count=0))
        assert quad.run_until(lambda: quad.memory.beats, 2000)
        assert not quad.apb_write(model.REG_STATUS, 1 << 16)
        next_edge = quad.first_edge_after(quad.apb_ns + model.PCLK_NS)
        _, word, last, response = quad.memory.beats[0]
        quad.memory.beats[0] = (next_edge + distance - 1, word, last, response)
        quad.advance_apb(4)
        assert status_flag(quad) == int(distance >= 2), distance
