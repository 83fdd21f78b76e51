// Net routing on the channel graph
#pragma once

#include <optional>
#include <vector>

#include "planner.h"

namespace sinope {

// Branches of one net, each a gcell path from the driver gcell to its load
struct NetPaths {
  std::vector<std::vector<Gcell>> branches;
};

// Index of the last gcell each branch shares with another branch
std::vector<size_t> split_indices(const NetPaths& net);

// Faults against the separation rule of one net, as text; empty when clean
std::vector<std::string> separation_faults(const NetPaths& net);

// Steps from a gcell to every gcell, -1 where unreachable
std::vector<int> step_map(const ChannelGraph& graph, Gcell from);

// Routes a new branch of a net from its existing paths to the goal, leaving
// the tree at any gcell and keeping one gcell clear of the other paths;
// returns the whole branch from the driver
struct TreeRouteOptions {
  std::vector<Gcell> avoid;      // gcells the branch keeps one gcell clear of, like loads still to route
  std::optional<Gcell> start;    // the only tree gcell the branch may leave from
  const RunMap* runs = nullptr;  // among ways of equal steps and sites, fewest charged steps
};

// Whether a step runs along a run of the map, in the same gcell or the next
// one across at either of its ends
bool charged_step(const ChannelGraph& graph, const RunMap& runs, Gcell from, Gcell to);
int charged_steps(const ChannelGraph& graph, const RunMap* runs, const std::vector<Gcell>& path);

std::optional<std::vector<Gcell>> route_from_tree(const ChannelGraph& graph, const NetPaths& net, Gcell driver,
                                                  Gcell goal, const TreeRouteOptions& options = {});

// Gcells a new branch can reach from the tree under the same rule, with their
// branch length in steps from the driver (-1 where unreachable)
std::vector<int> reach_from_tree(const ChannelGraph& graph, const NetPaths& net, Gcell driver,
                                 const TreeRouteOptions& options = {});

// Brings branch `index` of a net to exactly `steps` steps: by detours, or
// out through a waypoint and back when detours alone cannot; false if
// neither fits. Detours keep a gcell clear of `pins`, the gcells where the
// branch's pins may lie
bool stretch(const ChannelGraph& graph, NetPaths& net, size_t index, Gcell driver, int steps,
             const std::vector<Gcell>& avoid = {}, const std::vector<Gcell>& pins = {},
             const RunMap* runs = nullptr);

// Fewest steps from the first gcell of a path to its last through the path's
// gcells and the pins' gcells, where their via stacks may be guided; less
// than the path's steps when the guides would let the router cut out a detour
int guided_steps(const std::vector<Gcell>& path, const std::vector<Gcell>& pins);

// Routes the branches of one net from the driver to every load and brings
// each to exactly `steps` steps; branches that fail are retried first, with
// the channels still clear. Returns the branches in load order and the loads
// that could not be matched
std::pair<NetPaths, std::vector<size_t>> route_matched(const ChannelGraph& graph, Gcell driver,
                                                       const std::vector<Gcell>& loads, int steps,
                                                       const RunMap* runs = nullptr);

// Planned wire of one branch: from the driver pin by an L-shaped stub to the
// centre of its first gcell, through the centres where the path turns, and by
// another stub to the load pin. `leaving` holds the headings (0 east, 1 north,
// 2 west, 3 south) of the first steps of every branch of the net at the
// driver's gcell, because the driver's stub is shared and must meet each of
// them end-on where it can
std::vector<Point> wire_points(const ChannelGraph& graph, Point from, Point to, const std::vector<Gcell>& path,
                               const std::vector<int>& leaving);
int heading(Gcell from, Gcell to);

// Shortest length along a set of straight pieces from the piece end nearest
// `from` to the one nearest `to`, splitting every piece where another ends on
// it; negative when they do not join
double length_along(const std::vector<std::pair<Point, Point>>& pieces, Point from, Point to);

}  // namespace sinope
