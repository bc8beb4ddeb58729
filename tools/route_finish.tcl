set left [finish_route -verbose]
puts "route: $left router markers left after finish_route"
